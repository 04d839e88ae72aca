set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# band and ring channel, from the placed lanes
set band_south 0
set band_north 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "iris_lane"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set band_south [expr {max($band_south, [$box yMax] / $microns)}]
  } else {
    set band_north [expr {min($band_north, [$box yMin] / $microns)}]
  }
  regexp {(\d+)$} [$inst getName] -> index
  if {$index == 1} { set channel_west [expr {[$box xMax] / $microns}] }
  if {$index == 3} { set channel_east [expr {[$box xMin] / $microns}] }
}

# Puts a cell in the row nearest to y that reaches x, at the first free sites from x eastwards,
# and fixes it there.
proc place_in_row {inst x y} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set x_db [expr {round($x * $microns)}]
  set y_db [expr {round($y * $microns)}]
  set row ""
  set nearest ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$x_db < [$box xMin] || $x_db >= [$box xMax]} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y_db)}]
    if {$nearest eq "" || $distance < $nearest} {
      set row $candidate
      set nearest $distance
    }
  }
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set row_box [$row getBBox]
  set left [expr {[$row_box xMin] + max(0, int(ceil(($x * $microns - [$row_box xMin]) / double($site)))) * $site}]
  set taken {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] in {NONE UNPLACED}} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] < [$row_box yMax] && [$other_box yMax] > [$row_box yMin]} {
      lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
  }
  while {1} {
    set clear 1
    foreach span $taken {
      if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
        set clear 0
        set left [expr {[$row_box xMin] + int(ceil(([lindex $span 1] - [$row_box xMin]) / double($site))) * $site}]
        break
      }
    }
    if {$clear} break
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$row_box yMin]
  $inst setPlacementStatus FIRM
  puts [format "clock root %s at %.3f %.3f" [$inst getName] [expr {$left / double($microns)}] [expr {[$row_box yMin] / double($microns)}]]
}

# The five roots and the three test-clock selects stand in a column at the clock pins, one row
# for each root, so that every branch starts with the same gates. The ring's root stands where
# the ring pins enter the band.
set rows {}
set ring {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_clkrst\.u_core_clock_mux\.} $name]} {
    dict lappend rows 0 $inst
  } elseif {[regexp {^u_clkrst\.g_column(_test)?\\?\[(\d)\\?\]\.} $name -> test column]} {
    dict lappend rows [expr {$column + 1}] $inst
  } elseif {[regexp {^u_clkrst\.u_ring_clock_mux\.} $name]} {
    lappend ring $inst
  }
}
if {[dict size $rows] != 5 || [llength $ring] != 2} {
  error "expected five clock roots and the ring's, found rows [dict keys $rows] and [llength $ring] ring cells"
}

set centre [expr {($band_south + $band_north) / 2}]
set row_height 0.27
foreach row [lsort -integer [dict keys $rows]] {
  set y [expr {$centre + ($row % 2 ? -1 : 1) * (($row + 1) / 2) * $row_height}]
  foreach inst [dict get $rows $row] {
    place_in_row $inst 2.0 $y
  }
}
set ring_x [expr {($channel_west + $channel_east) / 2}]
set ring_y [expr {$band_south + 6.0 + $row_height / 2}]
foreach inst $ring {
  place_in_row $inst $ring_x $ring_y
}

# spare cells, once the roots hold their rows
source $::env(SPARE_TCL)
