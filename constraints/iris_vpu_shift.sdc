source /opt/signoff/sdc.tcl

# stagger group test clocks
# The tester pulses group g's clock high for 1.25 ns from 2.5 g ns, to spread the supply current of
# the shift, so that all four are low for 1.25 ns before each rising edge.
create_clock -name scan_clk0 -period 10000 -waveform {0 1250} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 10000 -waveform {2500 3750} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 10000 -waveform {5000 6250} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 10000 -waveform {7500 8750} [get_ports scan_clk3]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
# Shift holds test mode and the scan enable high for the whole pattern load, so each column
# runs on its own group's clock and the top on the first group's. The scan enable changes only in
# periods that capture's constraints time (Iris-VPU integration, Test).
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# outside driver and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# every other port, against the first group's clock
# The resets act straight on the flops in test mode, so they take a budget like any input.
set tester [at_mean_arrival scan_clk0]
set test_inputs [get_ports {disp_valid disp_op* lsu_* ring_in_* rst_n ring_rst_n} -filter "direction == input"]
set test_outputs [get_ports {disp_ready cmpl_* lsu_* ring_out_*} -filter "direction == output"]
set_input_delay {*}$tester -max 3000 $test_inputs
set_input_delay {*}$tester -min 0 $test_inputs
set_output_delay {*}$tester -max 3000 $test_outputs
set_output_delay {*}$tester -min 0 $test_outputs

# scan data of each group, against its own clock
# Group 0 holds the top's chains 0 to 7 and lanes 0 and 1, group g the lanes 2g and 2g + 1.
foreach group {0 1 2 3} {
  set first [expr {$group == 0 ? 0 : 8 + 8 * $group}]
  set ports {}
  for {set chain $first} {$chain < 16 + 8 * $group} {incr chain} {
    lappend ports scan_in[$chain] scan_out[$chain]
  }
  set group_clock [at_mean_arrival scan_clk$group]
  # Groups 1 to 3 clock no register of the top outside the lanes, so they have no mean arrival
  # here, and a bare clock would count their budgets from the test clock port, some 300 ps before
  # any register that the data reaches. Their budgets count from the clock pin of the group's first
  # lane instead, which is earlier than the mean arrival at the lanes' registers by the lane's own
  # tree, so the window is the specification's or tighter. With ideal clocks the pin adds nothing.
  if {[lsearch -exact $group_clock -reference_pin] < 0 && $group > 0} {
    lappend group_clock -reference_pin [get_pins u_lane[expr {2 * $group}]/clk]
  }
  set_input_delay {*}$group_clock -max 3000 [get_ports $ports -filter "direction == input"]
  set_input_delay {*}$group_clock -min 0 [get_ports $ports -filter "direction == input"]
  set_output_delay {*}$group_clock -max 3000 [get_ports $ports -filter "direction == output"]
  set_output_delay {*}$group_clock -min 0 [get_ports $ports -filter "direction == output"]
}
