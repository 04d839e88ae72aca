set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set mode $::env(MODE)
set work $::env(WORK)
set started [clock seconds]
file mkdir $work

# slow corner
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {$level eq "top"} {
  read_liberty $::env(LANE_LIB)
}

read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source [file join [file dirname [info script]] .. flow iris_vpu final_layer_rc.tcl]

set rows [open $::env(ROWS).part w]
puts $rows [join {level mode rail "drop (mV)" "drop (%)" "power (mW)" "worst at"} \t]

# registers
# The spare flops, their inputs tied low, never change state.
set flops {}
set spares {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property $cell is_clock_gate] || [regexp {^(fakeram|iris_lane)} [get_property $cell ref_name]]} continue
  if {[string match spare_* [get_full_name $cell]]} {
    lappend spares $cell
    continue
  }
  lappend flops $cell
}
if {![llength $flops]} {
  error "no flops in $::env(ODB)"
}
if {[llength $spares]} {
  set_power_activity -pins [get_pins -of_objects $spares -filter "direction == output"] -activity 0
  puts $rows "note\t$level $mode: [llength $spares] spare flops held still"
}

# register activity
# Each register output gets its mode's toggle rate per cycle of the level's clock, and the router
# carries it through the logic by the cells' functions. Clock nets toggle at their clock's own rate.
set clock [expr {$mode eq "func" || $level eq "lane" ? "clk" : "scan_clk0"}]
set period [format %g [expr {[get_property [get_clocks $clock] period] / 1000.0}]]
set module [expr {$level eq "lane" ? "iris_lane" : "iris_vpu"}]
if {$mode eq "func"} {
  set rates {}
  set in [open $::env(ACTIVITY)]
  foreach line [split [read $in] "\n"] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq $level} {
      dict set rates [lindex $fields 1] [lindex $fields 3]
    }
  }
  close $in
  if {![dict exists $rates all]} {
    error "$::env(ACTIVITY) has no activity for the $level"
  }

  set outputs {}
  set unknown {}
  foreach cell $flops {
    set name [get_full_name $cell]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : $module}]
    if {![dict exists $rates $unit]} {
      lappend unknown $name
      continue
    }
    dict lappend outputs $unit {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
  if {[llength $unknown]} {
    error "[llength $unknown] flops in no unit of $::env(ACTIVITY), among them [lrange $unknown 0 2]"
  }
  dict for {unit pins} $outputs {
    set_power_activity -pins $pins -activity [dict get $rates $unit] -clock $clock
  }
  set_power_activity -input -activity [dict get $rates all] -clock $clock
  puts $rows "note\t$level func: flop toggles per cycle of $clock ($period ns) in the workload's peak window,\
    [join [lmap {unit rate} $rates { string cat $unit " " $rate }] {, }]"
} else {
  set shift_pins [get_pins -of_objects $flops -filter "direction == output"]
  set_power_activity -pins $shift_pins -activity 0.5 -clock $clock
  set_power_activity -input -activity 0.5 -clock $clock
  puts $rows "note\t$level shift: every flop output and input port toggles with probability 0.5 per cycle of $clock ($period ns)"
}
report_power

# SRAMs at their fixed power
# Each mode fixes the SRAM's power, which its typical-only view would not give at SS.
set sram_power [expr {$mode eq "func" ? 3.0e-3 : 0.3e-3}]
set srams [get_cells -quiet -filter "ref_name == fakeram_256x64" *]
foreach sram $srams {
  set_pdnsim_inst_power -inst [get_full_name $sram] -power $sram_power
}
if {$level eq "lane" && ![llength $srams]} {
  error "no SRAM in the lane"
}
if {[llength $srams]} {
  puts $rows "note\t$level $mode: [llength $srams] SRAMs at [expr {$sram_power * 1e3}] mW each"
}

# Figures are solved at 1x and scaled, which is exact because the grid is linear and every cell
# draws a fixed current.
set scale 1.25

# lanes at the lane's own peak
# The router puts a block's whole current at the middle of each of its supply pin shapes, which
# would draw a lane's current through the few M7 straps over its centre line. Each lane is given no
# power of its own. A small load stands instead at every point of its M6 pins where the lane's
# session measured current flowing down into the lane's M5 straps, and draws that current. The
# loads live in this session only, and the database is never written.
set supply 0.63
set block [ord::get_db_block]
if {$level eq "top"} {
  set lef $work/pin_load.lef
  set out [open $lef w]
  puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  puts $out "MACRO ir_pin_load\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.1 BY 0.1 ;"
  puts $out "  PIN supply\n    DIRECTION INOUT ;\n    USE POWER ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 0.1 0.1 ;"
  puts $out "    END\n  END supply\nEND ir_pin_load\nEND LIBRARY"
  close $out
  read_lef $lef
  set load_master [[ord::get_db] findMaster ir_pin_load]

  set lanes [get_cells -filter "ref_name == iris_lane" *]
  if {![llength $lanes]} {
    error "no lane instance in the top"
  }
  foreach lane $lanes {
    set_pdnsim_inst_power -inst [get_full_name $lane] -power 0
  }

  foreach net {VDD VSS} {
    set points {}
    set in [open $::env(LANE_PINS)_$net.pins]
    while {[gets $in line] >= 0} {
      lappend points $line
    }
    close $in
    if {![llength $points]} {
      error "no pin currents in $::env(LANE_PINS)_$net.pins"
    }
    set lane_current [tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]]

    foreach lane $lanes {
      set inst [$block findInst [get_full_name $lane]]
      set box [$inst getBBox]
      set x0 [ord::dbu_to_microns [$box xMin]]
      set y0 [ord::dbu_to_microns [$box yMin]]
      set width [expr {[ord::dbu_to_microns [$box xMax]] - $x0}]
      set height [expr {[ord::dbu_to_microns [$box yMax]] - $y0}]
      set orient [$inst getOrient]
      if {$orient ni {R0 MX MY R180}} {
        error "lane [$inst getName] is placed $orient"
      }
      set count 0
      foreach point $points {
        lassign $point x y current
        if {$orient in {MY R180}} { set x [expr {$width - $x}] }
        if {$orient in {MX R180}} { set y [expr {$height - $y}] }
        set load [odb::dbInst_create $block $load_master ir_load_[$inst getName]_${net}_[incr count]]
        $load setLocation [ord::microns_to_dbu [expr {$x0 + $x - 0.05}]] [ord::microns_to_dbu [expr {$y0 + $y - 0.05}]]
        $load setPlacementStatus PLACED
        [$load findITerm supply] connect [$block findNet $net]
        set_pdnsim_inst_power -inst [$load getName] -power [expr {$current * $supply}]
      }
    }
  }
  puts $rows "note\ttop $mode: [llength $lanes] lanes at [format %.2f [expr {$lane_current * $supply * 1e3}]] mW each\
    before scaling, drawn at [llength $points] points of their M6 pins as measured in the lane"
}

# sources
# The top is fed by the bumps, each given as points on the M9 strap beneath it. The lane is fed
# along every M6 supply pin, so that its figure runs from the pins to its cells.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  if {$level eq "top"} {
    set sources($net) [file join $::env(BUMPS) $net.csv]

    # The solver takes a point that misses its net's metal to the nearest node, so each bump point
    # must lie on an M9 wire of its own net.
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
        lappend straps [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$sbox $edge] }]
      }
    }
    set in [open $sources($net)]
    set points 0
    while {[gets $in line] >= 0} {
      lassign [split $line ,] x y
      if {![string is double -strict [string trim $x]]} continue
      incr points
      set covered 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        error "bump point ([string trim $x], [string trim $y]) lies on no M9 wire of $net"
      }
    }
    close $in
    if {!$points} {
      error "no bump points in $sources($net)"
    }
    continue
  }
  set sources($net) $work/${level}_${mode}_$net.vsrc
  set out [open $sources($net) w]
  set volts [expr {$net eq "VDD" ? $supply : 0}]
  set shapes 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          error "$net pin shape on [[$box getTechLayer] getName], not on M6"
        }
        incr shapes
        set x0 [ord::dbu_to_microns [$box xMin]]
        set y0 [ord::dbu_to_microns [$box yMin]]
        set x1 [ord::dbu_to_microns [$box xMax]]
        set y1 [ord::dbu_to_microns [$box yMax]]
        set horizontal [expr {$x1 - $x0 > $y1 - $y0}]
        set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
        for {set step 0.5} {$step < $length} {set step [expr {$step + 1.0}]} {
          if {$horizontal} {
            puts $out [format "%.3f, %.3f, 1.0, %g" [expr {$x0 + $step}] [expr {($y0 + $y1) / 2}] $volts]
          } else {
            puts $out [format "%.3f, %.3f, 1.0, %g" [expr {($x0 + $x1) / 2}] [expr {$y0 + $step}] $volts]
          }
        }
      }
    }
  }
  close $out
  if {!$shapes} {
    error "no $net pin on the lane"
  }
}

# drop of each rail
foreach net {VDD VSS} {
  set voltages $work/${level}_${mode}_$net.voltage.csv
  set faults $work/${level}_${mode}_$net.faults
  file delete -force $voltages $faults
  set currents $work/${level}_${mode}_$net.em.csv
  set options [expr {$level eq "lane" ? [list -enable_em -em_outfile $currents] : {}}]
  with_output_to_variable report {
    analyze_power_grid -net $net -vsrc $sources($net) -voltage_file $voltages -error_file $faults {*}$options
  }
  puts $report
  if {[file exists $faults] && [file size $faults]} {
    error "$net has unconnected shapes, listed in $faults"
  }
  if {![regexp {Total power\s*:\s*(\S+) W} $report -> power] ||
      ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> reported]} {
    error "no IR report for $net"
  }

  # The worst pin is taken from the voltage file, which is finer than the report. The lane
  # instances draw nothing of their own at the top, so their pins are left out.
  set in [open $voltages]
  gets $in
  set worst -1
  set where ""
  set worst_cell -1
  while {[gets $in line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set instance [string map {\\ {}} $instance]
    if {[regexp {^u_lane\d+$} $instance]} continue
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where "$instance ([string trim $x], [string trim $y])"
    }
    if {$level eq "top" && ![string match ir_load_* $instance] && $drop > $worst_cell} {
      set worst_cell $drop
      set where_cell "$instance ([string trim $x], [string trim $y])"
    }
  }
  close $in
  if {$worst_cell >= 0} {
    puts $rows "note\ttop $mode $net: worst of the top's own cells [format %.2f [expr {$worst_cell * $scale * 1e3}]] mV at $where_cell"
  }
  if {$worst < 0 || abs($worst - $reported) > 0.01 * $reported + 1e-5} {
    error "$net: worst drop $worst V in $voltages against $reported V reported"
  }

  # current into the lane at each point of its pins, for the top's session
  # The pins are the sources, so every M5 to M6 via carries current that the lane draws there.
  if {$level eq "lane"} {
    set drawn {}
    set in [open $currents]
    gets $in
    while {[gets $in line] >= 0} {
      lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
      if {"$layer0 $layer1" eq "M5 M6"} {
        dict set drawn "$x1 $y1" [expr {[dict exists $drawn "$x1 $y1"] ? [dict get $drawn "$x1 $y1"] + $current : $current}]
      } elseif {"$layer0 $layer1" eq "M6 M5"} {
        dict set drawn "$x0 $y0" [expr {[dict exists $drawn "$x0 $y0"] ? [dict get $drawn "$x0 $y0"] + $current : $current}]
      }
    }
    close $in
    set total [tcl::mathop::+ 0 {*}[dict values $drawn]]
    if {abs($total - $power / $supply) > 0.005 * $power / $supply} {
      error "$net: [format %.3e $total] A through the pins' vias against [format %.3e [expr {$power / $supply}]] A drawn"
    }
    set out [open $work/${level}_${mode}_$net.pins w]
    dict for {point current} $drawn {
      puts $out "$point $current"
    }
    close $out
  }

  set where [regsub {^ir_load_(u_lane\d+)_\w+_\d+ } $where {\1 M6 pin }]
  set drop_mv [expr {$worst * $scale * 1e3}]
  puts $rows [join [list $level $mode $net [format %.2f $drop_mv] [format %.2f [expr {$drop_mv / ($supply * 10)}]] \
    [format %.2f [expr {$power * $scale * 1e3}]] $where] \t]
}

puts $rows "note\t$level $mode: SS at $supply V, drops and power at $scale times the peak,\
  [expr {[clock seconds] - $started}] s"
close $rows
file rename -force $::env(ROWS).part $::env(ROWS)
