# Supply straps against the DRC deck's width and spacing rules for wide metal
# The technology LEF gives no maximum width, so the floorplan stage takes any width that it is
# asked for. The deck measures M4 and M6 (horizontal layers) by their north-south extent, M5 and
# M7 (vertical layers) by their east-west extent, and M8 and M9 in both directions. Figures in um,
# typed in from the rules named beside them.
set ::grid_max_width {
  M4 {y 0.480 M4.W.2}
  M5 {x 0.480 M5.W.2}
  M6 {y 0.640 M6.W.2}
  M7 {x 0.640 M7.W.2}
  M8 {both 2.000 M8.W.5}
  M9 {both 2.000 M9.W.5}
}
# A wire with an edge of 1 um or longer keeps 1 um from every other wire on M8 and M9.
set ::grid_min_spacing {
  M8 {1.000 M8.S.8}
  M9 {1.000 M9.S.8}
}

# grid_rules BLOCK: checks every supply wire of BLOCK with the caller's check procedure
proc grid_rules {block} {
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        dict lappend shapes [[$shape getTechLayer] getName] \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
      }
    }
  }
  dict for {layer rule} $::grid_max_width {
    lassign $rule direction limit name
    set widest 0
    set count 0
    set where ""
    foreach box [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}] {
      lassign $box x0 y0 x1 y1
      switch $direction {
        x { set width [expr {$x1 - $x0}] }
        y { set width [expr {$y1 - $y0}] }
        both { set width [expr {min($x1 - $x0, $y1 - $y0)}] }
      }
      if {$width > $widest} {
        set widest $width
        set where [format "%.3f %.3f" [expr {$x0 / $microns}] [expr {$y0 / $microns}]]
      }
      incr count
    }
    if {$count == 0} {
      uplevel 1 [list check {1} [format "supply wires on %s at most %.3f um wide (%s): no wires" $layer $limit $name]]
    } else {
      uplevel 1 [list check [expr {$widest <= round($limit * $microns)}] \
        [format "supply wires on %s at most %.3f um wide (%s): widest %.3f um of %d, at %s" \
          $layer $limit $name [expr {$widest / $microns}] $count $where]]
    }
  }
  dict for {layer rule} $::grid_min_spacing {
    lassign $rule limit name
    set boxes [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}]
    set closest ""
    set where ""
    # straps of either direction: compare each with the later ones across its width
    foreach axis {0 1} {
      set other [expr {1 - $axis}]
      set along [lsort -integer -index $axis $boxes]
      set n [llength $along]
      for {set i 0} {$i < $n} {incr i} {
        set a [lindex $along $i]
        for {set j [expr {$i + 1}]} {$j < $n} {incr j} {
          set b [lindex $along $j]
          set gap [expr {[lindex $b $axis] - [lindex $a [expr {$axis + 2}]]}]
          if {$gap > round(2 * $limit * $microns)} break
          if {$gap <= 0} continue
          # only wires that face each other across the gap
          if {[lindex $a [expr {$other + 2}]] <= [lindex $b $other] || [lindex $b [expr {$other + 2}]] <= [lindex $a $other]} continue
          if {$closest eq "" || $gap < $closest} {
            set closest $gap
            set where [format "%.3f %.3f" [expr {[lindex $b 0] / $microns}] [expr {[lindex $b 1] / $microns}]]
          }
        }
      }
    }
    if {$closest eq ""} {
      uplevel 1 [list check {1} [format "supply wires on %s at least %.3f um apart (%s): none of %d wires within %.3f um of another" \
        $layer $limit $name [llength $boxes] [expr {2 * $limit}]]]
    } else {
      uplevel 1 [list check [expr {$closest >= round($limit * $microns)}] \
        [format "supply wires on %s at least %.3f um apart (%s): closest %.3f um, at %s" \
          $layer $limit $name [expr {$closest / $microns}] $where]]
    }
  }
}
