# written by flow/view_sdc.py from constraints/iris_vpu_func.sdc for corner FF, with the reference pins of the final layout at FF alone

# core clock and configuration ring
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
# Both are static in functional use: the root multiplexers pass clk and ring_clk, and every scan
# enable of a flop or clock gate stays low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# outside driver and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# dispatch and completion
set_input_delay -clock clk -reference_pin [get_pins {u_lq.count[0][154]$_DFFE_PP_/CLK}] -max 590 [get_ports {disp_valid disp_op*}]
set_input_delay -clock clk -reference_pin [get_pins {u_lq.count[0][154]$_DFFE_PP_/CLK}] -min 0 [get_ports {disp_valid disp_op*}]
set_output_delay -clock clk -reference_pin [get_pins {u_lq.count[0][154]$_DFFE_PP_/CLK}] -max 590 [get_ports {disp_ready cmpl_*}]
set_output_delay -clock clk -reference_pin [get_pins {u_lq.count[0][154]$_DFFE_PP_/CLK}] -min 0 [get_ports {disp_ready cmpl_*}]

# load/store unit
set_input_delay -clock clk -reference_pin [get_pins {u_lq.count[0][154]$_DFFE_PP_/CLK}] -max 470 [get_ports lsu_* -filter {direction == input}]
set_input_delay -clock clk -reference_pin [get_pins {u_lq.count[0][154]$_DFFE_PP_/CLK}] -min 0 [get_ports lsu_* -filter {direction == input}]
set_output_delay -clock clk -reference_pin [get_pins {u_lq.count[0][154]$_DFFE_PP_/CLK}] -max 470 [get_ports lsu_* -filter {direction == output}]
set_output_delay -clock clk -reference_pin [get_pins {u_lq.count[0][154]$_DFFE_PP_/CLK}] -min 0 [get_ports lsu_* -filter {direction == output}]

# configuration ring
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring.address[0]$_DFFE_PP_/CLK}] -max 2250 [get_ports ring_in_*]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring.address[0]$_DFFE_PP_/CLK}] -min 0 [get_ports ring_in_*]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring.address[0]$_DFFE_PP_/CLK}] -max 2250 [get_ports ring_out_*]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring.address[0]$_DFFE_PP_/CLK}] -min 0 [get_ports ring_out_*]

# scan data
set_input_delay -clock clk -reference_pin [get_pins {u_lq.count[0][154]$_DFFE_PP_/CLK}] -max 353 [get_ports scan_in*]
set_input_delay -clock clk -reference_pin [get_pins {u_lq.count[0][154]$_DFFE_PP_/CLK}] -min 0 [get_ports scan_in*]
set_output_delay -clock clk -reference_pin [get_pins {u_lq.count[0][154]$_DFFE_PP_/CLK}] -max 353 [get_ports scan_out*]
set_output_delay -clock clk -reference_pin [get_pins {u_lq.count[0][154]$_DFFE_PP_/CLK}] -min 0 [get_ports scan_out*]

# resets
# Both resets are asynchronous at the pins and enter their own domains through synchronizers, so
# each is bounded by one period of the clock that samples it and has no hold check.
# Each pin takes an input delay on its own clock only to give the bound a start.
set_input_delay -clock clk -reference_pin [get_pins {u_lq.count[0][154]$_DFFE_PP_/CLK}] 0 [get_ports rst_n]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring.address[0]$_DFFE_PP_/CLK}] -max 2250 [get_ports ring_rst_n]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring.address[0]$_DFFE_PP_/CLK}] -min 0 [get_ports ring_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# core and ring crossings
# Reset indications, configuration and status cross by synchronized handshakes, and held data is
# stable whenever it is sampled. Each path is bounded by one period of the receiving clock, so the
# data settles before the synchronized toggle arrives, and none has a hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
