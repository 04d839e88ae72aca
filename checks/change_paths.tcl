set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# one corner a session, the lanes by their view of that corner
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(LANE_LIB)
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the nets that the change routed
set names {}
set file [open $::env(NETS)]
gets $file
while {[gets $file line] >= 0} {
  lappend names [lindex [split $line \t] 0]
}
close $file
if {![llength $names]} { error "$::env(NETS) lists no net" }

# Each net's worst setup and hold path through it. A net with no timed path (a tie net, or one held
# by the mode's case analysis) gets a row that says so.
set rows [open $::env(ROWS).part w]
set report [open [file rootname $::env(ROWS)].rpt w]
puts $rows [join {mode corner net check slack_ps startpoint endpoint result} \t]
set failures 0
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} { error "no net $name in the timing graph" }
  foreach check {setup hold} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      puts $rows [join [list $mode $corner $name $check - - - {no path}] \t]
      continue
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0 1]
    set slack [expr {[get_property $worst slack]}]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    set result [expr {$slack < 0 ? "FAIL" : "ok"}]
    puts $rows [join [list $mode $corner $name $check [format %.1f $slack] $start $end $result] \t]
    if {$slack < 0} { incr failures }
    with_output_to_variable text {
      report_checks -through $net -path_delay $delay -format full_clock_expanded -digits 1
    }
    puts $report "$name, $check, $mode mode, $corner corner"
    puts $report $text
  }
}
close $report
close $rows
file rename -force $::env(ROWS).part $::env(ROWS)
puts "$failures paths through the changed nets fail in $mode at $corner"
if {$failures} { exit 1 }
