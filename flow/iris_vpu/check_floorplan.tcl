set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(LANE_LEF)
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

proc um {value} {
  format %.3f [expr {$value / $::microns}]
}

# lanes: two rows of four, even lanes north and mirrored
set lanes {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "iris_lane"} {
    regexp {(\d+)$} [$inst getName] -> index
    dict set lanes $index $inst
  } else {
    lappend cells $inst
  }
}
check {[lsort -integer [dict keys $lanes]] eq {0 1 2 3 4 5 6 7}} "eight lanes, u_lane0 to u_lane7 ([dict size $lanes])"
set band_south [$die yMin]
set band_north [$die yMax]
set edge_gap [$die dx]
foreach index [lsort -integer [dict keys $lanes]] {
  set inst [dict get $lanes $index]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set wanted [expr {$index % 2 ? "R0" : "MX"}]
  check {$orient eq $wanted && [$inst getPlacementStatus] in {FIRM LOCKED}} \
    "u_lane$index $orient at [um [$box xMin]] [um [$box yMin]], fixed ($wanted)"
  if {$index % 2} {
    set band_south [expr {max($band_south, [$box yMax])}]
  } else {
    set band_north [expr {min($band_north, [$box yMin])}]
  }
  set edge_gap [expr {min($edge_gap, [$box xMin] - [$die xMin], [$die xMax] - [$box xMax], [$box yMin] - [$die yMin], [$die yMax] - [$box yMax])}]
}
check {$edge_gap >= 6.0 * $microns - 1} "lanes at least 6 um from the die edge ([um $edge_gap] um)"

# columns: lanes 2g and 2g + 1 one above the other, channels of 12 um at most
for {set column 0} {$column < 4} {incr column} {
  set north [[dict get $lanes [expr {2 * $column}]] getBBox]
  set south [[dict get $lanes [expr {2 * $column + 1}]] getBBox]
  check {[$north xMin] == [$south xMin] && [$north yMin] > [$south yMax]} "column $column holds lanes [expr {2 * $column}] (north) and [expr {2 * $column + 1}] (south)"
  if {$column > 0} {
    set west [[dict get $lanes [expr {2 * $column - 1}]] getBBox]
    set channel [expr {[$south xMin] - [$west xMax]}]
    check {$channel <= 12.0 * $microns} "channel west of column $column is [um $channel] um (12 at most)"
  }
}
set band [expr {$band_north - $band_south}]
check {$band >= 84.0 * $microns} "band between the rows is [um $band] um (84 at least)"

# pins: ring on the south edge between columns 0 and 1, the rest on the west edge within the band
set channel_west [[dict get $lanes 1] getBBox]
set channel_east [[dict get $lanes 3] getBBox]
set misplaced {}
set west_layers {}
set south_layers {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
    continue
  }
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[string match ring_* $name]} {
    lappend south_layers $layer
    if {[$box yMin] != [$die yMin] || [$box xMin] < [$channel_west xMax] || [$box xMax] > [$channel_east xMin]} {
      lappend misplaced "$name at [um [$box xMin]] [um [$box yMin]]"
    }
  } else {
    lappend west_layers $layer
    if {[$box xMin] != [$die xMin] || [$box yMin] < $band_south || [$box yMax] > $band_north} {
      lappend misplaced "$name at [um [$box xMin]] [um [$box yMin]]"
    }
  }
}
check {![llength $misplaced]} "ring pins in the south channel, all others on the west edge within the band ([llength $misplaced] elsewhere: [lrange $misplaced 0 4])"
set west_layers [lsort -unique $west_layers]
set south_layers [lsort -unique $south_layers]
check {[llength $west_layers] && [lsearch -all -not -inline -regexp $west_layers {^M[46]$}] eq ""} "west pins on $west_layers (M4 and M6)"
check {[llength $south_layers] && [lsearch -all -not -inline -regexp $south_layers {^M[57]$}] eq ""} "south pins on $south_layers (M5 and M7)"
set supply_layers [lsort -unique $supply_layers]
check {$supply_layers eq "M9"} "supply pins on $supply_layers (M9)"

# routing and supply layers
set config [read [set file [open $::env(CONFIG)]]]
close $file
check {[regexp -line {^export MAX_ROUTING_LAYER = M7$} $config]} "signals route up to M7 in the flow's settings"
set supply_wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} { lappend supply_wires [[$shape getTechLayer] getName] }
    }
  }
}
set supply_wires [lsort -unique $supply_wires]
check {"M8" in $supply_wires && "M9" in $supply_wires && "M7" in $supply_wires} "supply wires on $supply_wires (M7 straps, M8 and M9 mesh)"
source [file join [file dirname [info script]] .. grid_rules.tcl]
grid_rules $block

# band utilization, for the record
set cell_area 0.0
foreach cell $cells {
  set master [$cell getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set band_area [expr {double([$core dx]) * $band}]
puts [format "info band utilization %.1f%% (%.0f um2 of cells in %.0f um2)" [expr {100.0 * $cell_area / $band_area}] \
  [expr {$cell_area / $microns / $microns}] [expr {$band_area / $microns / $microns}]]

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
check {$plain == 0 && $scan > 0} "every flop of the top is a scan flop ($scan SDFH, $plain plain), $spares spare flops apart"
check {$unreached == 0} "every scan enable comes from scan_en ($unreached do not)"

set stitched {}
set lengths {}
set bad_ends {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm scan_in[$chain]] getNet]
  set length 0
  set ending ""
  set last ""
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
    set last [[lindex $next 0] getName]
    dict incr stitched $last
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  lappend lengths $length
  if {[string match *_sync.meta* $last]} { lappend bad_ends $last }
  check {$ending ne ""} "chain $chain runs from scan_in\[$chain\] through $length flops to scan_out\[$chain\], gated by scan_en"
}
set once [llength [lsearch -all -exact [dict values $stitched] 1]]
check {$once == $scan && [dict size $stitched] == $scan} "every scan flop of the top is in exactly one chain ($once of $scan)"
check {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chains of equal length ($lengths)"
check {![llength $bad_ends]} "no chain ends on a synchronizer's first stage ($bad_ends)"

if {[llength $failures]} {
  error "[llength $failures] floorplan targets missed"
}
