# port budgets against the built tree
set ::clock_tree_built 1
source $::env(LANE_SDC)

# The scan enable is left free here, so that shift paths between neighbouring flops get hold repair
# too. Sign-off holds it by mode.
unset_case_analysis [get_ports scan_en]

# scan output buffers
# Port buffering at placement passes over the scan outputs, which the functional constraints hold at
# 0. Each gets its buffer here, beside its pin.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
foreach port [get_ports scan_out*] {
  set name [get_full_name $port]
  set box [[$block findBTerm $name] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $microns}]
  set y [expr {double([$box yMin]) / $microns - 1.0}]
  regexp {\[(\d+)\]} $name -> chain
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx3_ASAP7_75t_SL -location [list $x $y] \
    -buffer_name scan_out_buffer_$chain -net_name scan_out_gated_$chain
}

# scan enable buffer
# Sign-off times the scan enable in the test modes, so its pin needs a buffer like every input that
# switches. Port buffering at placement passes over it, because the functional constraints hold it.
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

# repair at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tree and slack by corner
set report $::env(REPORTS_DIR)/4_cts_corners.rpt
report_clock_skew -digits 1 > $report
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 >> $report
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1 >> $report
}
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
