set platform $::env(FLOW_HOME)/platforms/asap7
set report $::env(REPORT)

# the placed lane at the slow corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
read_lef $platform/lef/fakeram_256x64.lef
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(DEF)

# Each query of the constraints must find something, pattern by pattern, so that a renamed port
# or cell fails here rather than leaving its paths untimed.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::unmatched_$query
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [::unmatched_QUERY -quiet {*}$options $pattern]]} {
        lappend ::unmatched "QUERY $pattern"
      }
    }
    ::unmatched_QUERY {*}$args
  }]
}
read_sdc $::env(SDC)

set out [open $report w]
foreach miss $unmatched {
  puts $out "matches nothing: $miss"
}
close $out
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks >> $report

set text [read [set in [open $report]]]
close $in
puts $text
if {[llength $unmatched] || [regexp -nocase {unconstrained|unclocked|no clock|loop} $text]} {
  error "constraints of $::env(SDC) leave gaps, see $report"
}
