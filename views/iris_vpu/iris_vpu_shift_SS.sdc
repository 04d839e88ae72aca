# written by flow/view_sdc.py from constraints/iris_vpu_shift.sdc for corner SS, with the reference pins of the final layout at SS alone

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
set_input_delay -clock scan_clk0 -reference_pin [get_pins {u_ldst.lsu_st_data[240]$_DFFE_PP_/CLK}] -max 3000 [get_ports {disp_valid disp_op* lsu_* ring_in_* rst_n ring_rst_n} -filter {direction == input}]
set_input_delay -clock scan_clk0 -reference_pin [get_pins {u_ldst.lsu_st_data[240]$_DFFE_PP_/CLK}] -min 0 [get_ports {disp_valid disp_op* lsu_* ring_in_* rst_n ring_rst_n} -filter {direction == input}]
set_output_delay -clock scan_clk0 -reference_pin [get_pins {u_ldst.lsu_st_data[240]$_DFFE_PP_/CLK}] -max 3000 [get_ports {disp_ready cmpl_* lsu_* ring_out_*} -filter {direction == output}]
set_output_delay -clock scan_clk0 -reference_pin [get_pins {u_ldst.lsu_st_data[240]$_DFFE_PP_/CLK}] -min 0 [get_ports {disp_ready cmpl_* lsu_* ring_out_*} -filter {direction == output}]

# scan data of each group, against its own clock
# Group 0 holds the top's chains 0 to 7 and lanes 0 and 1, group g the lanes 2g and 2g + 1.
set_input_delay -clock scan_clk0 -reference_pin [get_pins {u_ldst.lsu_st_data[240]$_DFFE_PP_/CLK}] -max 3000 [get_ports {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7] scan_in[8] scan_out[8] scan_in[9] scan_out[9] scan_in[10] scan_out[10] scan_in[11] scan_out[11] scan_in[12] scan_out[12] scan_in[13] scan_out[13] scan_in[14] scan_out[14] scan_in[15] scan_out[15]} -filter {direction == input}]
set_input_delay -clock scan_clk0 -reference_pin [get_pins {u_ldst.lsu_st_data[240]$_DFFE_PP_/CLK}] -min 0 [get_ports {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7] scan_in[8] scan_out[8] scan_in[9] scan_out[9] scan_in[10] scan_out[10] scan_in[11] scan_out[11] scan_in[12] scan_out[12] scan_in[13] scan_out[13] scan_in[14] scan_out[14] scan_in[15] scan_out[15]} -filter {direction == input}]
set_output_delay -clock scan_clk0 -reference_pin [get_pins {u_ldst.lsu_st_data[240]$_DFFE_PP_/CLK}] -max 3000 [get_ports {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7] scan_in[8] scan_out[8] scan_in[9] scan_out[9] scan_in[10] scan_out[10] scan_in[11] scan_out[11] scan_in[12] scan_out[12] scan_in[13] scan_out[13] scan_in[14] scan_out[14] scan_in[15] scan_out[15]} -filter {direction == output}]
set_output_delay -clock scan_clk0 -reference_pin [get_pins {u_ldst.lsu_st_data[240]$_DFFE_PP_/CLK}] -min 0 [get_ports {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7] scan_in[8] scan_out[8] scan_in[9] scan_out[9] scan_in[10] scan_out[10] scan_in[11] scan_out[11] scan_in[12] scan_out[12] scan_in[13] scan_out[13] scan_in[14] scan_out[14] scan_in[15] scan_out[15]} -filter {direction == output}]
set_input_delay -clock scan_clk1 -reference_pin [get_pins u_lane2/clk] -max 3000 [get_ports {scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18] scan_in[19] scan_out[19] scan_in[20] scan_out[20] scan_in[21] scan_out[21] scan_in[22] scan_out[22] scan_in[23] scan_out[23]} -filter {direction == input}]
set_input_delay -clock scan_clk1 -reference_pin [get_pins u_lane2/clk] -min 0 [get_ports {scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18] scan_in[19] scan_out[19] scan_in[20] scan_out[20] scan_in[21] scan_out[21] scan_in[22] scan_out[22] scan_in[23] scan_out[23]} -filter {direction == input}]
set_output_delay -clock scan_clk1 -reference_pin [get_pins u_lane2/clk] -max 3000 [get_ports {scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18] scan_in[19] scan_out[19] scan_in[20] scan_out[20] scan_in[21] scan_out[21] scan_in[22] scan_out[22] scan_in[23] scan_out[23]} -filter {direction == output}]
set_output_delay -clock scan_clk1 -reference_pin [get_pins u_lane2/clk] -min 0 [get_ports {scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18] scan_in[19] scan_out[19] scan_in[20] scan_out[20] scan_in[21] scan_out[21] scan_in[22] scan_out[22] scan_in[23] scan_out[23]} -filter {direction == output}]
set_input_delay -clock scan_clk2 -reference_pin [get_pins u_lane4/clk] -max 3000 [get_ports {scan_in[24] scan_out[24] scan_in[25] scan_out[25] scan_in[26] scan_out[26] scan_in[27] scan_out[27] scan_in[28] scan_out[28] scan_in[29] scan_out[29] scan_in[30] scan_out[30] scan_in[31] scan_out[31]} -filter {direction == input}]
set_input_delay -clock scan_clk2 -reference_pin [get_pins u_lane4/clk] -min 0 [get_ports {scan_in[24] scan_out[24] scan_in[25] scan_out[25] scan_in[26] scan_out[26] scan_in[27] scan_out[27] scan_in[28] scan_out[28] scan_in[29] scan_out[29] scan_in[30] scan_out[30] scan_in[31] scan_out[31]} -filter {direction == input}]
set_output_delay -clock scan_clk2 -reference_pin [get_pins u_lane4/clk] -max 3000 [get_ports {scan_in[24] scan_out[24] scan_in[25] scan_out[25] scan_in[26] scan_out[26] scan_in[27] scan_out[27] scan_in[28] scan_out[28] scan_in[29] scan_out[29] scan_in[30] scan_out[30] scan_in[31] scan_out[31]} -filter {direction == output}]
set_output_delay -clock scan_clk2 -reference_pin [get_pins u_lane4/clk] -min 0 [get_ports {scan_in[24] scan_out[24] scan_in[25] scan_out[25] scan_in[26] scan_out[26] scan_in[27] scan_out[27] scan_in[28] scan_out[28] scan_in[29] scan_out[29] scan_in[30] scan_out[30] scan_in[31] scan_out[31]} -filter {direction == output}]
set_input_delay -clock scan_clk3 -reference_pin [get_pins u_lane6/clk] -max 3000 [get_ports {scan_in[32] scan_out[32] scan_in[33] scan_out[33] scan_in[34] scan_out[34] scan_in[35] scan_out[35] scan_in[36] scan_out[36] scan_in[37] scan_out[37] scan_in[38] scan_out[38] scan_in[39] scan_out[39]} -filter {direction == input}]
set_input_delay -clock scan_clk3 -reference_pin [get_pins u_lane6/clk] -min 0 [get_ports {scan_in[32] scan_out[32] scan_in[33] scan_out[33] scan_in[34] scan_out[34] scan_in[35] scan_out[35] scan_in[36] scan_out[36] scan_in[37] scan_out[37] scan_in[38] scan_out[38] scan_in[39] scan_out[39]} -filter {direction == input}]
set_output_delay -clock scan_clk3 -reference_pin [get_pins u_lane6/clk] -max 3000 [get_ports {scan_in[32] scan_out[32] scan_in[33] scan_out[33] scan_in[34] scan_out[34] scan_in[35] scan_out[35] scan_in[36] scan_out[36] scan_in[37] scan_out[37] scan_in[38] scan_out[38] scan_in[39] scan_out[39]} -filter {direction == output}]
set_output_delay -clock scan_clk3 -reference_pin [get_pins u_lane6/clk] -min 0 [get_ports {scan_in[32] scan_out[32] scan_in[33] scan_out[33] scan_in[34] scan_out[34] scan_in[35] scan_out[35] scan_in[36] scan_out[36] scan_in[37] scan_out[37] scan_in[38] scan_out[38] scan_in[39] scan_out[39]} -filter {direction == output}]
