# written by flow/view_sdc.py from constraints/iris_vpu_capture.sdc for corner TT, with the reference pins of the final layout at TT alone

# group test clocks, aligned for the capture pulse
# The tester pulses a test clock high for 1.25 ns of its 10 ns period.
create_clock -name scan_clk0 -period 10000 -waveform {0 1250} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 10000 -waveform {0 1250} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 10000 -waveform {0 1250} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 10000 -waveform {0 1250} [get_ports scan_clk3]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
# Capture holds test mode high, and the scan enable holds every column's test clock multiplexer on
# the first group's clock. The multiplexers' selects are held here rather than the port, so that
# the scan enable is timed as an input to every scan flop and clock gate. It changes 1.875 ns into
# a period in which only scan_clk0 may pulse, and every group's next edge comes 10 ns or more after
# that period's start, so these paths also cover its rise before the first shift edge. The tester
# changes it only while all test clocks are low, so the multiplexers switch no pulse.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_pins {u_clkrst.g_column_test*.u_test_clock_mux.u_select_inv/A u_clkrst.g_column_test*.u_test_clock_mux.u_mux/B2}]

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
set_input_delay -clock scan_clk0 -reference_pin [get_pins {u_pib.done[194]$_DFF_P_/CLK}] -max 3000 [get_ports {disp_valid disp_op* lsu_* ring_in_* rst_n ring_rst_n scan_en} -filter {direction == input}]
set_input_delay -clock scan_clk0 -reference_pin [get_pins {u_pib.done[194]$_DFF_P_/CLK}] -min 0 [get_ports {disp_valid disp_op* lsu_* ring_in_* rst_n ring_rst_n scan_en} -filter {direction == input}]
set_output_delay -clock scan_clk0 -reference_pin [get_pins {u_pib.done[194]$_DFF_P_/CLK}] -max 3000 [get_ports {disp_ready cmpl_* lsu_* ring_out_*} -filter {direction == output}]
set_output_delay -clock scan_clk0 -reference_pin [get_pins {u_pib.done[194]$_DFF_P_/CLK}] -min 0 [get_ports {disp_ready cmpl_* lsu_* ring_out_*} -filter {direction == output}]

# scan data, against the first group's clock
# Capture pulses the four test clocks together, and the roots give every column scan_clk0, so the
# scan ports of every group are timed against it.
set_input_delay -clock scan_clk0 -reference_pin [get_pins {u_pib.done[194]$_DFF_P_/CLK}] -max 3000 [get_ports scan_in*]
set_input_delay -clock scan_clk0 -reference_pin [get_pins {u_pib.done[194]$_DFF_P_/CLK}] -min 0 [get_ports scan_in*]
set_output_delay -clock scan_clk0 -reference_pin [get_pins {u_pib.done[194]$_DFF_P_/CLK}] -max 3000 [get_ports scan_out*]
set_output_delay -clock scan_clk0 -reference_pin [get_pins {u_pib.done[194]$_DFF_P_/CLK}] -min 0 [get_ports scan_out*]
