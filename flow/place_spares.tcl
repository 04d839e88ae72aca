set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]

# plan
set islands {}
set cells {}
set plan [open $::env(SPARE_PLAN)]
foreach line [split [read $plan] \n] {
  if {[regexp {^island (\S+) (\S+) (\S+)$} $line -> name x y]} {
    lappend islands [list $name $x $y]
  } elseif {[regexp {^cell (\S+) (\d+)$} $line -> master count]} {
    lappend cells [list $master $count]
  } elseif {[string trim $line] ne "" && [string index $line 0] ne "#"} {
    error "spare plan: unreadable line '$line'"
  }
}
close $plan
if {![llength $islands] || ![llength $cells] || [lindex $cells 0 0] ne "TIELOx1_ASAP7_75t_R"} {
  error "spare plan $::env(SPARE_PLAN) needs islands and cells, the tie-low cell first"
}

# Sites already taken, by row. Cells that global placement has not placed yet don't count.
set ::spare_taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set ::spare_site [[[lindex [$block getRows] 0] getSite] getWidth]

# The first free sites at or east of x in the row, inside the window, or -1. One empty site is
# left on each side of a spare, so that its pins keep their access.
proc free_sites {row width west east} {
  set box [$row getBBox]
  set origin [$box xMin]
  set left [expr {$origin + int(ceil(double(max($west, $origin) - $origin) / $::spare_site)) * $::spare_site}]
  set spans [expr {[dict exists $::spare_taken [$box yMin]] ? [dict get $::spare_taken [$box yMin]] : {}}]
  while {$left + $width <= min($east, [$box xMax])} {
    set clear 1
    foreach span $spans {
      if {[lindex $span 0] < $left + $width + $::spare_site && [lindex $span 1] + $::spare_site > $left} {
        set clear 0
        set left [expr {$origin + int(ceil(double([lindex $span 1] + $::spare_site - $origin) / $::spare_site)) * $::spare_site}]
        break
      }
    }
    if {$clear} { return $left }
  }
  return -1
}

# The spare flops take the clock of most of the level's registers, because the timer counts a
# flop whose clock is tied or gated off by a tie as unclocked, and sign-off accepts no such register.
set clock_loads [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} { dict incr clock_loads [$net getName] }
}
set clock_net ""
set most 0
dict for {net_name count} $clock_loads {
  if {$count > $most} {
    set clock_net [$block findNet $net_name]
    set most $count
  }
}
if {$clock_net eq ""} { error "no register clock net for the spare flops" }
puts "spare flops on [$clock_net getName], which clocks $most flops"

# Each island fills a window 6 um wide around its centre, row by row outwards from the centre row.
# The window is moved inside the row where the centre lies near the row's end.
set half_window [expr {3 * $microns}]
set placed 0
foreach island $islands {
  lassign $island name x y
  set x_db [expr {round($x * $microns)}]
  set y_db [expr {round($y * $microns)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x_db < [$box xMin] - $half_window || $x_db > [$box xMax] + $half_window} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y_db)}]
    if {$distance > 10 * $microns} continue
    lappend rows [list $row $distance]
  }
  set rows [lmap entry [lsort -integer -index 1 $rows] {lindex $entry 0}]
  if {![llength $rows]} { error "spare island $name at $x $y has no row within 10 um" }

  set low [odb::dbNet_create $block spare_${name}_low]
  $low setSigType SIGNAL
  set index 0
  set queue {}
  foreach cell $cells {
    lassign $cell master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spare plan: no cell $master_name" }
    for {set copy 0} {$copy < $count} {incr copy} {
      switch -glob $master_name {
        TIELO* { set inst_name spare_${name}_tielo }
        TIEHI* { set inst_name spare_${name}_tiehi }
        default { set inst_name [format spare_%s_%02d $name $index]; incr index }
      }
      lappend queue [odb::dbInst_create $block $master $inst_name]
    }
  }

  foreach inst $queue {
    set width [[$inst getMaster] getWidth]
    set done 0
    foreach row $rows {
      set box [$row getBBox]
      set west [expr {max([$box xMin], min($x_db - $half_window, [$box xMax] - 2 * $half_window))}]
      set east [expr {$west + 2 * $half_window}]
      set left [free_sites $row $width $west $east]
      if {$left < 0} continue
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      dict lappend ::spare_taken [$box yMin] [list $left [expr {$left + $width}]]
      set done 1
      break
    }
    if {!$done} { error "spare island $name is full at [$inst getName]" }

    # every other input on the island's tie-low, other outputs left open
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$mterm getName]
      if {[string match SDFH* $master_name] && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $low
      } elseif {[string match TIELO* $master_name]} {
        $iterm connect $low
      }
    }
    incr placed
  }
}

# Repair and buffer removal must leave the combinational spares and the tie nets alone. The flops
# stay free of that mark, which stops the clock tree builder.
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 1 }
}
global_connect
puts "spare cells: $placed in [llength $islands] islands"
