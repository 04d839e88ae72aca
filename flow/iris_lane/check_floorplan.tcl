set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc check {condition message} {
  set passed [uplevel 1 [list expr $condition]]
  if {!$passed} {
    lappend ::failures $message
  }
  puts [format "%-4s %s" [expr {$passed ? "ok" : "FAIL"}] $message]
}

proc microns {value} {
  format %.3f [expr {$value / $::microns}]
}

# outline: portrait, 1 to 1.6
set width [expr {[$die dx] / $microns}]
set height [expr {[$die dy] / $microns}]
set ratio [expr {$height / $width}]
check {$ratio > 1.52 && $ratio < 1.68} "outline [microns [$die dx]] x [microns [$die dy]] um, height over width [format %.3f $ratio] (1.6)"

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
check {abs($utilization - 54.0) <= 2.0} "utilization [format %.1f $utilization]% (54 +- 2)"

# ports on the north edge, supplies on M6
set misplaced {}
set supply_layers {}
set west_pin [$die xMax]
set east_pin [$die xMin]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
  } elseif {[$box yMax] != [$die yMax]} {
    lappend misplaced "[$bterm getName] at [microns [$box xMin]] [microns [$box yMin]]"
  } else {
    set west_pin [expr {min($west_pin, [$box xMin])}]
    set east_pin [expr {max($east_pin, [$box xMax])}]
  }
}
check {![llength $misplaced]} "signal pins on the north edge ([llength $misplaced] elsewhere: [lrange $misplaced 0 4])"
set span [expr {($east_pin - $west_pin) / $microns}]
set offset [expr {(($east_pin + $west_pin) - ([$die xMin] + [$die xMax])) / 2 / $microns}]
check {$span <= 30.0 && abs($offset) <= 2.0} "signal pins within [format %.1f $span] um, [format %.1f $offset] um off the middle of the edge (about 25 um)"
set supply_layers [lsort -unique $supply_layers]
check {$supply_layers eq "M6"} "supply pins on $supply_layers (M6)"

# SRAM columns against the long edges, pins facing the channel
set west {}
set east {}
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] - [$core xMin] < 0.2 * $microns} {
    lappend west $macro
  } elseif {[$core xMax] - [$box xMax] < 0.2 * $microns} {
    lappend east $macro
  } else {
    check 0 "bank $name against a long edge"
    continue
  }
  set pin_box [[$macro findITerm addr_in[0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set macro_x [expr {([$box xMin] + [$box xMax]) / 2}]
  check {($pin_x - $macro_x) * ($centre - $macro_x) > 0} "bank $name [$macro getOrient] pins face the channel"
}
check {[llength $macros] == 5} "five banks ([llength $macros])"
set columns [lsort -integer [list [llength $west] [llength $east]]]
check {$columns eq {2 3}} "banks in columns of three and two ([llength $west] west, [llength $east] east)"

# keep-out beside every bank
set keep_out [expr {2.0 * $microns}]
set crowding {}
foreach macro $macros {
  set box [$macro getBBox]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [$box xMin] - $keep_out && [$cell_box xMin] < [$box xMax] + $keep_out &&
        [$cell_box yMax] > [$box yMin] - $keep_out && [$cell_box yMin] < [$box yMax] + $keep_out} {
      lappend crowding "[$cell getName] by [$macro getName]"
    }
  }
}
check {![llength $crowding]} "no cell within 2 um of a bank ([llength $crowding]: [lrange $crowding 0 2])"

# routing layers
set config [read [set file [open $::env(CONFIG)]]]
close $file
check {[regexp -line {^export MAX_ROUTING_LAYER = M6$} $config]} "signals route up to M6 in the flow's settings"
set highest 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > $highest} { set highest $level }
    }
  }
}
check {$highest <= 6} "supply wires up to M$highest (M6)"
source [file join [file dirname [info script]] .. grid_rules.tcl]
grid_rules $block

# scan flops, their enable and their chains
# Nets are followed through the buffers and inverters that repair puts in.
proc sinks {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set inverter [regexp {^(CK)?INV} $master]
      if {$inverter || [regexp {^(BUF|HB)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ $inverter}]]
      } else {
        lappend found [list $inst [[$iterm getMTerm] getName] $inverted]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found [list $bterm port $inverted]
    }
  }
  return $found
}

set enabled {}
foreach sink [sinks [[$block findBTerm scan_en] getNet]] {
  lassign $sink inst pin inverted
  if {$pin ne "port" && !$inverted} { dict set enabled [$inst getName] $pin }
}
set plain 0
set scan 0
set unreached 0
set spares 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match spare_* [$cell getName]]} {
    if {[string match SDFH* $master]} { incr spares }
  } elseif {[string match DFF* $master]} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    incr scan
    if {![dict exists $enabled [$cell getName]] || [dict get $enabled [$cell getName]] ne "SE"} {
      incr unreached
    }
  }
}
check {$plain == 0 && $scan > 0} "every flop is a scan flop ($scan SDFH, $plain plain), $spares spare flops apart"
check {$unreached == 0} "every scan enable comes from scan_en ($unreached do not)"

set stitched {}
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm scan_in[$chain]] getNet]
  set length 0
  set ending ""
  while {$net ne "NULL" && $length <= $scan} {
    set next ""
    foreach sink [sinks $net] {
      lassign $sink inst pin
      if {$pin eq "SI"} {
        lappend next $inst
      } elseif {$pin in {A B} && [string match AND2* [[$inst getMaster] getName]]} {
        set other [expr {$pin eq "A" ? "B" : "A"}]
        set gated [expr {[dict exists $enabled [$inst getName]] && [dict get $enabled [$inst getName]] eq $other}]
        foreach out [sinks [[$inst findITerm Y] getNet]] {
          if {[lindex $out 1] eq "port" && [[lindex $out 0] getName] eq "scan_out\[$chain\]" && $gated} {
            set ending [$inst getName]
          }
        }
      }
    }
    if {[llength $next] != 1} break
    incr length
    dict incr stitched [[lindex $next 0] getName]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  lappend lengths $length
  check {$ending ne ""} "chain $chain runs from scan_in\[$chain\] through $length flops to scan_out\[$chain\], gated by scan_en"
}
set once [llength [lsearch -all -exact [dict values $stitched] 1]]
check {$once == $scan && [dict size $stitched] == $scan} "every scan flop is in exactly one chain ($once of $scan)"
check {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chains of equal length ($lengths)"

if {[llength $failures]} {
  error "[llength $failures] floorplan targets missed"
}
