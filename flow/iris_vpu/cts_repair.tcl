# port budgets against the built tree, in every mode
source [file join [file dirname [info script]] cts_modes.tcl]
load_modes

# scan outputs
# The chains' output gates are added after the ports are buffered, so each gets a buffer of its own
# before the port.
for {set chain 0} {$chain < 8} {incr chain} {
  insert_buffer -net [get_nets -of_objects [get_ports "scan_out\[$chain\]"]] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name scan_out_buffer_$chain -net_name scan_out_gate_$chain
}

# scan enable buffer
# Sign-off times the scan enable in the test modes, so its pin needs a buffer like every input that
# switches. Port buffering at placement passes over it, because the functional constraints hold it.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set box [[$block findBTerm scan_en] getBBox]
set die [$block getDieArea]
set x [expr {double([$box xMin] + [$box xMax]) / 2 / $microns}]
set y [expr {double([$box yMin] + [$box yMax]) / 2 / $microns}]
set x [expr {min(max($x, [$die xMin] / double($microns) + 1.0), [$die xMax] / double($microns) - 1.0)}]
set y [expr {min(max($y, [$die yMin] / double($microns) + 1.0), [$die yMax] / double($microns) - 1.0)}]
insert_buffer -net [get_nets -of_objects [get_ports scan_en]] -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
  -buffer_name scan_en_buffer -net_name scan_en_buffered

# timing repair removes buffers it finds needless, this one included, and then drives logic from the pin
set scan_en_net [get_nets -of_objects [get_ports scan_en]]
set_dont_touch [get_cells -of_objects $scan_en_net]
set_dont_touch $scan_en_net

# port buffers
# Repair removed the buffer of lsu_st_ready in one run and drove logic from the pin, so every signal
# pin whose net reaches one buffer or inverter keeps that net as it is.
set clock_ports {clk ring_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^(BUF|INV|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}

# repair at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tree and slack by corner
# The lanes' own tree delay, from their views, is added at their clock pins.
set report $::env(REPORTS_DIR)/4_cts_corners.rpt
report_clock_skew -include_internal_latency -digits 1 > $report
foreach scene {slow fast} {
  report_clock_latency -include_internal_latency -scenes $scene -digits 1 >> $report
}
foreach scene {slow fast shift_slow shift_fast capture_slow capture_fast} {
  set file [open $report a]
  puts $file "scene $scene"
  close $file
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end -digits 1 >> $report
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end -digits 1 >> $report
}
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report

# clock routes from M5 up, as the tree was estimated
# On the platform's range from M4 the top's own branch came out about 40 ps slower after global
# routing than it was balanced for, while the lanes' branches kept their time, and hold broke at
# thousands of lane outputs. The range is kept in the database for the routers.
set_routing_layers -clock M5-M7
