set setup $::env(SETUP)
set corner $::env(CORNER)
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set delay [expr {$check eq "setup" ? "max" : "min"}]
set platform $::env(FLOW_HOME)/platforms/asap7

# the top on the lane's timing view, from the hand-off files alone
if {$setup eq "views"} {
  set rows [open $::env(ROWS).part w]
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $::env(LANE_LIB)
  read_verilog $::env(TOP_NETLIST)
  link_design iris_vpu

  set lanes [get_cells -quiet u_lane*]
  if {[llength $lanes] != 8 || [llength [lsort -unique [lmap lane $lanes { get_property $lane ref_name }]]] != 1
      || [get_property [lindex $lanes 0] liberty_cell] eq ""} {
    error "the eight lanes are not linked to the lane's timing view"
  }
  read_spef $::env(TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  # The lane holds its scan outputs low while scan_en is low, by gates that its view does not
  # carry, so they are held here as flat timing finds them.
  if {[sta::pin_sim_logic_value [get_pins u_lane0/scan_en]] eq "0"} {
    set_case_analysis 0 [get_pins u_lane*/scan_out*]
  }
  set boundary [list \
    "into lanes" [list -to [get_pins u_lane*/* -filter "direction == input"]] \
    "out of lanes" [list -from $lanes]]
} elseif {$setup eq "flat"} {
  set ::env(CLOCKS) propagated
  source [file join [file dirname [info script]] flat_design.tcl]

  # Paths that stay inside one lane have no counterpart in the lane's view. Every other path
  # starts or ends at the top's own registers or ports, or leaves a lane through its pins.
  set top_registers {}
  set lane_registers {}
  foreach register [all_registers -cells] {
    if {[string match u_lane* [get_full_name $register]]} {
      lappend lane_registers $register
    } else {
      lappend top_registers $register
    }
  }
  set lane_inputs [get_pins -quiet u_lane*/* -filter "direction == input"]
  if {![llength $top_registers] || ![llength $lane_registers] || ![llength $lane_inputs]} {
    error "the flat block has no top registers, lane registers or lane pins to tell apart"
  }
  set lane_outputs [get_pins -quiet u_lane*/* -filter "direction == output"]
  set boundary [list \
    "into lanes" [list -through $lane_inputs -to $lane_registers] \
    "out of lanes" [list -from $lane_registers -through $lane_outputs]]
  set scopes [list \
    [list -from [concat $top_registers [all_inputs]]] \
    [list -to [concat $top_registers [all_outputs]]] \
    [list -from $lane_registers -through $lane_inputs -to $lane_registers]]
} else {
  error "SETUP must be views or flat"
}

puts $rows [join {setup corner check group "WNS (ps)" endpoint} \t]

proc worst {args} {
  set paths [find_timing_paths -path_delay $::delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set best {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![llength $best] || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $best
}

# worst slack of each path group
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
set measured 0
foreach group $groups {
  if {$setup eq "views"} {
    set found [worst -path_group [list $group]]
  } else {
    set found {}
    foreach scope $scopes {
      set one [worst -path_group [list $group] {*}$scope]
      if {[llength $one] && (![llength $found] || [lindex $one 0] < [lindex $found 0])} {
        set found $one
      }
    }
  }
  if {![llength $found]} {
    puts $rows [join [list $setup $corner $check $group - -] \t]
    continue
  }
  puts $rows [join [list $setup $corner $check $group [format %.1f [lindex $found 0]] [lindex $found 1]] \t]
  incr measured
}

# paths across the lanes' edges, where the view stands in for the lane
foreach {name scope} $boundary {
  set found [worst {*}$scope]
  if {![llength $found]} {
    error "no $check path $name"
  }
  puts $rows [join [list $setup $corner $check $name [format %.1f [lindex $found 0]] [lindex $found 1]] \t]
}

if {!$measured} {
  error "no $check path in any clock group"
}

close $rows
file rename -force $::env(ROWS).part $::env(ROWS)
