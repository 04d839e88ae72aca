# Sign-off times shift and capture too, and there the lanes' scan inputs and the chain hops between
# the ring and the core have hold paths that the functional constraints do not show. Both modes are
# loaded beside the functional one, which stays the mode of commands and of the written constraints.
proc load_modes {} {
  set ::clock_tree_built 1
  set constraints [file dirname $::env(TOP_SDC)]

  # functional mode, with the scan enable free for hold repair on the shift paths
  set_mode func
  source $::env(TOP_SDC)
  unset_case_analysis [get_ports scan_en]

  # Input hold at the port registers of the band's west end lost up to 19 ps between global and
  # detailed routing, so it is repaired 20 ps beyond the budget.
  set_input_delay {*}$core -min -20 [get_ports {disp_valid disp_op*}]
  set_input_delay {*}$core -min -20 $lsu_inputs

  # test modes at both corners
  foreach mode {shift capture} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
    source $constraints/iris_vpu_$mode.sdc

    # Flat timing counts the test budgets from the mean arrival over the lanes' registers too,
    # whose clock comes later than the top's own. The ring's outputs, which start at registers on
    # the early ring branch, came out 21 ps short of hold there at FF in capture, and still 0.9 ps
    # short after a repair 30 ps beyond their budget, so they are repaired 45 ps beyond it.
    set_output_delay {*}$tester -min -45 [get_ports ring_out_* -filter "direction == output"]
  }

  # The lanes' scan inputs of groups 1 to 3 count from a lane's clock pin. After a repair with the
  # usual 10 ps margin, sign-off still found two of them 9 ps short of hold at the fast corner, so
  # they are repaired 20 ps beyond the budget.
  set_mode shift
  foreach group {1 2 3} {
    set ports {}
    for {set chain [expr {8 + 8 * $group}]} {$chain < 16 + 8 * $group} {incr chain} {
      lappend ports scan_in\[$chain\]
    }
    set_input_delay -clock scan_clk$group -reference_pin [get_pins u_lane[expr {2 * $group}]/clk] -min -20 [get_ports $ports]
  }
  set_mode func
}
