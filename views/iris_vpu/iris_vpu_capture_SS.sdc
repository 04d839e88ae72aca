# written by flow/view_sdc.py from constraints/iris_vpu_capture.sdc for corner SS, with the reference pins of the final layout at SS alone

# group test clocks, aligned for the capture pulse
create_clock -name scan_clk0 -period 10000 [get_ports scan_clk0]
create_clock -name scan_clk1 -period 10000 [get_ports scan_clk1]
create_clock -name scan_clk2 -period 10000 [get_ports scan_clk2]
create_clock -name scan_clk3 -period 10000 [get_ports scan_clk3]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
# Capture holds test mode high and the scan enable low, so every column runs on the first
# group's clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set_input_delay -clock scan_clk0 -reference_pin [get_pins {u_ldst.g_slot[4].data[215]$_DFF_P_/CLK}] -max 3000 [get_ports {disp_valid disp_op* lsu_* ring_in_* rst_n ring_rst_n} -filter {direction == input}]
set_input_delay -clock scan_clk0 -reference_pin [get_pins {u_ldst.g_slot[4].data[215]$_DFF_P_/CLK}] -min 0 [get_ports {disp_valid disp_op* lsu_* ring_in_* rst_n ring_rst_n} -filter {direction == input}]
set_output_delay -clock scan_clk0 -reference_pin [get_pins {u_ldst.g_slot[4].data[215]$_DFF_P_/CLK}] -max 3000 [get_ports {disp_ready cmpl_* lsu_* ring_out_*} -filter {direction == output}]
set_output_delay -clock scan_clk0 -reference_pin [get_pins {u_ldst.g_slot[4].data[215]$_DFF_P_/CLK}] -min 0 [get_ports {disp_ready cmpl_* lsu_* ring_out_*} -filter {direction == output}]

# scan data, against the first group's clock
# Capture pulses the four test clocks together, and the roots give every column scan_clk0, so the
# scan ports of every group are timed against it.
set_input_delay -clock scan_clk0 -reference_pin [get_pins {u_ldst.g_slot[4].data[215]$_DFF_P_/CLK}] -max 3000 [get_ports scan_in*]
set_input_delay -clock scan_clk0 -reference_pin [get_pins {u_ldst.g_slot[4].data[215]$_DFF_P_/CLK}] -min 0 [get_ports scan_in*]
set_output_delay -clock scan_clk0 -reference_pin [get_pins {u_ldst.g_slot[4].data[215]$_DFF_P_/CLK}] -max 3000 [get_ports scan_out*]
set_output_delay -clock scan_clk0 -reference_pin [get_pins {u_ldst.g_slot[4].data[215]$_DFF_P_/CLK}] -min 0 [get_ports scan_out*]
