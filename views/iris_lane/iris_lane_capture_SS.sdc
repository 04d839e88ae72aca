# written by flow/view_sdc.py from constraints/iris_lane_capture.sdc for corner SS, with the reference pins of the final layout at SS alone

# group test clock
# The tester pulses each test clock high for 1.25 ns of its 10 ns period.
create_clock -name clk -period 10000 -waveform {0 1250} [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# test controls
# Capture holds test mode high. The scan enable falls before the capture pulse and is timed as
# an input, since it reaches every scan flop and clock gate of the lane.
set_case_analysis 1 [get_ports test_mode]

# outside driver and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so its delays get twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# every functional port, against the tester's budget
set_input_delay -clock clk -reference_pin [get_pins {u_operand_queue.g_slot[1].g_word[2].word[63]$_DFF_P_/CLK}] -max 3000 [get_ports {iss_* ld_* rst cfg_rm* scan_en}]
set_input_delay -clock clk -reference_pin [get_pins {u_operand_queue.g_slot[1].g_word[2].word[63]$_DFF_P_/CLK}] -min 0 [get_ports {iss_* ld_* rst cfg_rm* scan_en}]
set_output_delay -clock clk -reference_pin [get_pins {u_operand_queue.g_slot[1].g_word[2].word[63]$_DFF_P_/CLK}] -max 3000 [get_ports {wb_* crd_* st_*}]
set_output_delay -clock clk -reference_pin [get_pins {u_operand_queue.g_slot[1].g_word[2].word[63]$_DFF_P_/CLK}] -min 0 [get_ports {wb_* crd_* st_*}]

# scan data
set_input_delay -clock clk -reference_pin [get_pins {u_operand_queue.g_slot[1].g_word[2].word[63]$_DFF_P_/CLK}] -max 3000 [get_ports scan_in*]
set_input_delay -clock clk -reference_pin [get_pins {u_operand_queue.g_slot[1].g_word[2].word[63]$_DFF_P_/CLK}] -min 0 [get_ports scan_in*]
set_output_delay -clock clk -reference_pin [get_pins {u_operand_queue.g_slot[1].g_word[2].word[63]$_DFF_P_/CLK}] -max 3000 [get_ports scan_out*]
set_output_delay -clock clk -reference_pin [get_pins {u_operand_queue.g_slot[1].g_word[2].word[63]$_DFF_P_/CLK}] -min 0 [get_ports scan_out*]
