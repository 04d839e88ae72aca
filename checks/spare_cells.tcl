source [file join [file dirname [info script]] .. flow spare_change.tcl]
read_db $::env(ODB)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set level [$block getName]
set failures 0

proc fail {text} {
  puts "FAIL $::level: $text"
  incr ::failures
}

# plan
set islands [dict create]
set cells {}
set plan [open $::env(PLAN)]
foreach line [split [read $plan] \n] {
  if {[regexp {^island (\S+) (\S+) (\S+)$} $line -> name x y]} {
    dict set islands $name [list $x $y]
  } elseif {[regexp {^cell (\S+) (\d+)$} $line -> master count]} {
    lappend cells [list $master $count]
  } elseif {[string trim $line] ne "" && [string index $line 0] ne "#"} {
    error "$::env(PLAN): unreadable line '$line'"
  }
}
close $plan
if {![dict size $islands] || ![llength $cells]} {
  error "$::env(PLAN) names no island or no cell"
}

# the spares' names, as the flow gives them
set expected [dict create]
dict for {island centre} $islands {
  set index 0
  foreach cell $cells {
    lassign $cell master count
    for {set copy 0} {$copy < $count} {incr copy} {
      switch -glob $master {
        TIELO* { set name spare_${island}_tielo }
        TIEHI* { set name spare_${island}_tiehi }
        default { set name [format spare_%s_%02d $island $index]; incr index }
      }
      dict set expected $name [list $master $island]
    }
  }
}

# flops of the scan chains
set chained [dict create]
set map [open $::env(CHAIN_MAP)]
while {[gets $map line] >= 0} {
  if {[regexp {^  (\S+)$} $line -> flop]} { dict set chained $flop 1 }
}
close $map
if {![dict size $chained]} { error "$::env(CHAIN_MAP) lists no flop" }

# spares taken by a metal-only change
set change ""
set taken [dict create]
if {[info exists ::env(CHANGE)] && $::env(CHANGE) ne ""} {
  set change $::env(CHANGE)
  foreach name [read_spare_change $change] {
    if {[dict exists $expected $name]} {
      dict set taken $name [lindex [dict get $expected $name] 0]
    } else {
      fail "$change takes $name, which is no spare of the plan"
    }
  }
}

# Every spare stands within 10 um of its island's centre, fixed, as planned. Every input is tied
# to its island's tie cells, the flops' clocks aside, which hang on the level's clock tree, and no
# output has a load. A taken spare must instead have every input driven by other than its island's
# tie cells and a load on its output.
set island_radius 10.0
set found 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![dict exists $expected $name]} {
    fail "$name is no spare of the plan"
    continue
  }
  dict set present $name 1
  incr found
  lassign [dict get $expected $name] master island
  lassign [dict get $islands $island] island_x island_y
  if {[[$inst getMaster] getName] ne $master} {
    fail "$name is [[$inst getMaster] getName], planned as $master"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $microns}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $microns}]
  set distance [expr {hypot($x - $island_x, $y - $island_y)}]
  if {$distance > $island_radius} {
    fail [format "%s stands %.2f um from the centre of island %s" $name $distance $island]
  }
  if {[dict exists $chained $name]} {
    fail "$name is in a scan chain"
  }
  set kind [[$inst getMaster] getName]

  # taken spare in use
  if {[dict exists $taken $name]} {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          fail "$name/$pin is floating"
          continue
        }
        set drivers {}
        foreach other [$net getITerms] {
          if {[[$other getMTerm] getIoType] eq "OUTPUT"} { lappend drivers [[$other getInst] getName] }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} { lappend drivers [$bterm getName] }
        }
        set ties {}
        foreach driver $drivers {
          if {$driver in [list spare_${island}_tielo spare_${island}_tiehi]} { lappend ties $driver }
        }
        if {[llength $ties]} {
          fail "$name is listed as taken but $pin is tied to [$net getName] by [join $ties]"
        } elseif {![llength $drivers]} {
          fail "$name is listed as taken but $pin is on [$net getName], driven by nothing"
        }
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        set loads {}
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {$other eq $iterm || [[$other getMTerm] getIoType] eq "OUTPUT"} continue
            set load [[$other getInst] getName]
            if {[dict exists $expected $load] && ![dict exists $taken $load]} continue
            lappend loads $load
          }
          foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [$bterm getName] }
          }
        }
        if {![llength $loads]} {
          fail "$name is listed as taken but $pin drives nothing"
        }
      }
    }
    continue
  }

  # untaken spare tied and unloaded
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin "$name/[$mterm getName]"
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        fail "$pin is floating"
        continue
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[[$other getMTerm] getIoType] eq "OUTPUT"} { lappend drivers [[$other getInst] getName] }
      }
      if {[string match SDFH* $kind] && [$mterm getName] eq "CLK"} {
        if {[llength $drivers] != 1 || [string match spare_* $drivers] || [$net getSigType] ne "CLOCK"} {
          fail "$pin is on [$net getName], driven by [expr {[llength $drivers] ? [join $drivers] : {nothing}}], not by the clock tree"
        }
      } elseif {[llength [$net getBTerms]] || $drivers ni [list [list spare_${island}_tielo] [list spare_${island}_tiehi]]} {
        fail "$pin is on [$net getName], driven by [expr {[llength $drivers] ? [join $drivers] : {nothing}}], not by a tie cell of island $island"
      }
    } elseif {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      set loads {}
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        set load [[$other getInst] getName]
        if {[string match TIE* $kind] && [string match spare_${island}_* $load]} continue
        lappend loads "$load/[[$other getMTerm] getName]"
      }
      foreach bterm [$net getBTerms] { lappend loads [$bterm getName] }
      if {[llength $loads]} {
        fail "$pin drives [join [lrange $loads 0 2]][expr {[llength $loads] > 3 ? " and [expr {[llength $loads] - 3}] more" : ""}]"
      }
    }
  }
}
dict for {name planned} $expected {
  if {![dict exists $present $name]} {
    fail "$name ([lindex $planned 0], island [lindex $planned 1]) is missing"
  }
}

# Every placeable point, sampled every 0.5 um along each row's centre line, lies within 25 um of
# an island that still holds all its untaken spares, and within 25 um of an untaken spare of each
# cell that the change takes.
set bound 25.0
set whole {}
dict for {island centre} $islands {
  set complete 1
  dict for {name planned} $expected {
    if {[lindex $planned 1] eq $island && ![dict exists $present $name] && ![dict exists $taken $name]} { set complete 0 }
  }
  if {$complete} { lappend whole $centre }
}
set targets [list $whole]
set taken_masters [lsort -unique [dict values $taken]]
foreach master $taken_masters {
  set holders {}
  dict for {island centre} $islands {
    dict for {name planned} $expected {
      if {$planned eq [list $master $island] && [dict exists $present $name] && ![dict exists $taken $name]} {
        lappend holders $centre
        break
      }
    }
  }
  lappend targets $holders
}

set worst [lrepeat [llength $targets] 0]
set worst_at [lrepeat [llength $targets] ""]
set points 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $microns}]
  set west [expr {[$box xMin] / $microns}]
  set east [expr {[$box xMax] / $microns}]
  set samples [expr {int(ceil(($east - $west) / 0.5))}]
  for {set i 0} {$i <= $samples} {incr i} {
    set x [expr {min($west + $i * 0.5, $east)}]
    incr points
    set index 0
    foreach centres $targets {
      set nearest Inf
      foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
      }
      if {$nearest > [lindex $worst $index]} {
        lset worst $index $nearest
        lset worst_at $index [format "%.2f %.2f" $x $y]
      }
      incr index
    }
  }
}
if {!$points || ![llength $whole]} {
  fail "no placeable point, or no whole island, to measure"
} elseif {[lindex $worst 0] > $bound} {
  fail [format "the point at %s lies %.2f um from the nearest whole island, over %.0f um" [lindex $worst_at 0] [lindex $worst 0] $bound]
}
set index 1
foreach master $taken_masters {
  if {![llength [lindex $targets $index]]} {
    fail "no island holds an untaken $master"
  } elseif {[lindex $worst $index] > $bound} {
    fail [format "the point at %s lies %.2f um from the nearest untaken %s, over %.0f um" \
      [lindex $worst_at $index] [lindex $worst $index] $master $bound]
  }
  incr index
}

# figures
set counts [dict create]
dict for {name planned} $expected { dict incr counts [lindex $planned 0] }
set figure [lindex $worst 0]
if {$figure == Inf} { set figure 0 }
if {$change eq ""} {
  puts [format "%s: %d of %d spares in %d islands, %d whole; farthest placeable point %.2f um from an island (at %s, %d points)" \
    $level $found [dict size $expected] [dict size $islands] [llength $whole] $figure [lindex $worst_at 0] $points]
} else {
  puts [format "%s: %d of %d spares in %d islands, %d whole, %d taken; farthest placeable point %.2f um from an island (at %s, %d points)" \
    $level $found [dict size $expected] [dict size $islands] [llength $whole] [dict size $taken] $figure [lindex $worst_at 0] $points]
}
dict for {master count} $counts { puts "  $master $count" }
if {$change ne ""} {
  if {[dict size $taken]} {
    puts "$level: taken by $change: [join [lsort -dictionary [dict keys $taken]]]"
  } else {
    puts "$level: no spare taken by $change"
  }
}
set index 1
foreach master $taken_masters {
  set figure [lindex $worst $index]
  if {$figure == Inf} {
    puts "$level: no untaken $master left"
  } else {
    puts [format "%s: farthest placeable point %.2f um from an untaken %s (at %s, %d islands hold one)" \
      $level $figure $master [lindex $worst_at $index] [llength [lindex $targets $index]]]
  }
  incr index
}
if {$failures} {
  error "$level: $failures spare-cell failures"
}
if {$change eq ""} {
  puts "ok $level: every spare present, at its island, fixed, tied, unloaded and outside the chains, within $bound um of every placeable point"
} else {
  puts [format "ok %s: every spare present, at its island, fixed and outside the chains, %d tied and unloaded, %d taken and in use, within %s um of every placeable point%s" \
    $level [expr {[dict size $expected] - [dict size $taken]}] [dict size $taken] $bound \
    [expr {[dict size $taken] ? ", as is an untaken spare of each taken cell" : ""}]]
}
