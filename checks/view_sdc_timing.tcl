set platform $::env(FLOW_HOME)/platforms/asap7
set corners $::env(CORNERS)
set constraints $::env(CONSTRAINTS)

if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$scene [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty {*}$scene [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
  }
  read_liberty {*}$scene $platform/lib/NLDM/fakeram_256x64.lib
  if {[info exists ::env(LANE_VIEWS)]} {
    read_liberty {*}$scene $::env(LANE_VIEWS)/iris_lane_$corner.lib
  }
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# the project's constraints measure the tree through the helper; the view's must do without it
if {$constraints in {project signoff}} {
  set ::clock_tree_built 1
} elseif {$constraints ne "view"} {
  error "CONSTRAINTS must be view, project or signoff"
}
read_sdc $::env(SDC)
if {$constraints eq "view" && ([llength [info commands ::*mean*_arrival]] || [namespace exists ::clock_arrival])} {
  error "$::env(SDC) brought in the mean arrival helper"
}
set_propagated_clock [all_clocks]

# A load set by the constraints is timed only once the parasitics are read again.
read_spef $::env(SPEF)

# worst setup and hold slack through each port, at each corner
set rows [open $::env(ROWS).part w]
puts $rows [join {level mode constraints corner port "setup (ps)" "hold (ps)"} \t]
set budgets 0
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths $side $port -path_delay $delay {*}$scene -group_path_count 1 -endpoint_path_count 1]
      lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "-"}]
    }
    if {$slacks ne {- -}} {
      incr budgets
    }
    puts $rows [join [list $::env(LEVEL) $::env(MODE) $constraints $corner [get_full_name $port] {*}$slacks] \t]
  }
}
close $rows

if {!$budgets} {
  error "no port of $::env(SDC) has a timed path"
}
file rename -force $::env(ROWS).part $::env(ROWS)
