name,figure,value
iris_lane,bench_op_cycles,32
iris_lane,bench_workload_end_ns,5585.4
iris_lane,bench_workload_start_ns,1671.7
iris_lane,cell_area_um2,5362.25
iris_lane,core_area_um2,15547.88
iris_lane,die_area_um2,16106.12
iris_lane,excepted_endpoints,0
iris_lane,exceptions,4
iris_lane,hold_slack_ns,0.008988
iris_lane,period_ns,1.176
iris_lane,power_mw,20.1248
iris_lane,setup_slack_ns,0.032231
iris_lane,synth_cells,27043
iris_lane,timed_endpoints,56560
iris_lane,wire_length_um,258588
iris_vpu,bench_op_cycles,32
iris_vpu,bench_workload_end_ns,5585.4
iris_vpu,bench_workload_start_ns,1671.7
iris_vpu,cell_area_um2,9466.58
iris_vpu,core_area_um2,32244.02
iris_vpu,die_area_um2,188061.24
iris_vpu,excepted_endpoints,166
iris_vpu,exceptions,13
iris_vpu,hold_slack_ns,0.001016
iris_vpu,max_delays_ns,6.176
iris_vpu,period_ns,1.176
iris_vpu,power_mw,173.04
iris_vpu,setup_slack_ns,0.109235
iris_vpu,synth_cells,45002
iris_vpu,timed_endpoints,90967
iris_vpu,wire_length_um,737040
