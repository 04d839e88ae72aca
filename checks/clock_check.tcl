source [file join [file dirname [info script]] flat_design.tcl]
set mode $::env(MODE)

puts $rows [join {mode corner measure "value (ps)" "limit (ps)" verdict} \t]
proc row {measure value limit verdict} {
  puts $::rows [join [list $::mode $::corner $measure $value $limit $verdict] \t]
}

# Ideal clocks reach every flop at once, so nothing is measured without a tree.
if {$clocks ne "propagated"} {
  set verdict [expr {$::env(IDEAL_CLOCKS) eq "accept" ? "test" : "FAIL"}]
  row "clock tree" "ideal" "propagated" $verdict
}

# Early and late clock arrival at each flop, in ps after the source edge of its clock. Macros and
# clock gates are no sinks of the tree.
set latency {}
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_clock_gate] || [string match fakeram* [get_property $cell ref_name]]} continue
  lappend flops $pin
  dict set latency $pin {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> clock]} continue
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      if {[dict exists $latency $pin $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $latency $pin $clock $side]]
      }
      dict set latency $pin $clock $side $time
    }
    $paths finish
  }
}

if {$mode eq "func"} {
  set latest ""
  set earliest ""
  set unclocked 0
  set others {}
  foreach pin $flops {
    if {![dict exists $latency $pin clk max]} {
      if {[dict size [dict get $latency $pin]]} {
        foreach clock [dict keys [dict get $latency $pin]] { dict incr others $clock }
      } else {
        incr unclocked
      }
      continue
    }
    set late [dict get $latency $pin clk max]
    if {$latest eq "" || $late > [lindex $latest 1]} { set latest [list $pin $late] }
    if {$earliest eq "" || $late < [lindex $earliest 1]} { set earliest [list $pin $late] }
  }
  row "flops reached by no clock" $unclocked "0 max" [expr {$unclocked || $latest eq "" ? "FAIL" : "ok"}]
  dict for {clock count} $others {
    puts $rows "note\t$count flops on $clock are left out of the func figures"
  }
  if {$latest ne ""} {
    set insertion [lindex $latest 1]
    set skew [expr {$insertion - [lindex $earliest 1]}]
    row "insertion, clk pin to flop" [format %.1f $insertion] "600 max" [expr {$insertion <= 600 ? "ok" : "FAIL"}]
    row "skew over all flops" [format %.1f $skew] "100 max" [expr {$skew <= 100 ? "ok" : "FAIL"}]
    if {$clocks eq "propagated"} {
      puts $rows "note\tlatest flop: [get_full_name [lindex $latest 0]]"
      puts $rows "note\tearliest flop: [get_full_name [lindex $earliest 0]]"
    }
  }
}

if {$mode eq "shift"} {
  # Group g is the lanes 2g and 2g + 1 on scan_clk<g>, and the top belongs to group 0.
  set window {}
  set stray 0
  dict for {pin clocks_at_pin} $latency {
    set group 0
    if {[regexp {^u_lane(\d)/} [get_full_name $pin] -> lane]} { set group [expr {$lane / 2}] }
    if {[dict keys $clocks_at_pin] ne [list scan_clk$group]} {
      incr stray
      continue
    }
    set early [dict get $clocks_at_pin scan_clk$group min]
    set late [dict get $clocks_at_pin scan_clk$group max]
    if {[dict exists $window $group]} {
      lassign [dict get $window $group] first last
      set early [expr {min($early, $first)}]
      set late [expr {max($late, $last)}]
    }
    dict set window $group [list $early $late]
  }
  row "flops on a wrong test clock" $stray "0 max" [expr {$stray == 0 ? "ok" : "FAIL"}]

  foreach group {0 1 2 3} {
    if {![dict exists $window $group]} {
      row "group $group arrival window" none - FAIL
      continue
    }
    lassign [dict get $window $group] early late
    row "group $group arrival window" [format "%.1f to %.1f" $early $late] - info
  }

  # Edges of one group to those of the next, group 3 to group 0 of the following period included.
  set period [expr {[[sta::find_clock scan_clk0] period] * 1e12}]
  foreach group {0 1 2 3} {
    set next [expr {($group + 1) % 4}]
    if {![dict exists $window $group] || ![dict exists $window $next]} continue
    set from [expr {[[sta::find_clock scan_clk$group] time rise] * 1e12 + [lindex [dict get $window $group] 1]}]
    set to [expr {[[sta::find_clock scan_clk$next] time rise] * 1e12 + [lindex [dict get $window $next] 0]}]
    if {$next == 0} { set to [expr {$to + $period}] }
    set spacing [expr {$to - $from}]
    row "edges of group $group to group $next" [format %.1f $spacing] "2000 min" [expr {$spacing >= 2000 ? "ok" : "FAIL"}]
  }
  if {[dict size $window]} {
    set spread [expr {[tcl::mathfunc::max {*}[lmap {group times} $window { lindex $times 1 }]] - \
      [tcl::mathfunc::min {*}[lmap {group times} $window { lindex $times 0 }]]}]
    row "spread of all windows" [format %.1f $spread] "500" info
  }

  set hold [worst_slack -min]
  row "hold WNS" [format %.1f $hold] "0 min" [expr {$hold >= 0 ? "ok" : "FAIL"}]
  puts $rows "note\tshift hold at $corner: TNS [format %.1f [total_negative_slack -min]] ps, [sta::endpoint_violation_count min] failing endpoints"
}

if {$clocks ne "propagated"} {
  puts $rows "note\tclocks are ideal, so every arrival is 0 and only the wiring of the test clocks is checked"
}
close $rows
file rename -force $::env(ROWS).part $::env(ROWS)
