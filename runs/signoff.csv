name,figure,value
iris_lane,bench_op_cycles,32
iris_lane,bench_workload_end_ns,5585.4
iris_lane,bench_workload_start_ns,1671.7
iris_lane,cell_area_um2,5364.87
iris_lane,core_area_um2,15547.9
iris_lane,die_area_um2,16106.1
iris_lane,excepted_endpoints,0
iris_lane,exceptions,6
iris_lane,hold_slack_ns,0.008194
iris_lane,period_ns,1.176
iris_lane,power_mw,20.0309
iris_lane,setup_slack_ns,0.044055
iris_lane,synth_cells,27190
iris_lane,timed_endpoints,42700
iris_lane,wire_length_um,249865
iris_vpu,bench_op_cycles,32
iris_vpu,bench_workload_end_ns,5585.4
iris_vpu,bench_workload_start_ns,1671.7
iris_vpu,cell_area_um2,9572.41
iris_vpu,core_area_um2,32244
iris_vpu,die_area_um2,188061
iris_vpu,excepted_endpoints,128
iris_vpu,exceptions,13
iris_vpu,hold_slack_ns,0.005328
iris_vpu,max_delays_ns,6.176
iris_vpu,period_ns,1.176
iris_vpu,power_mw,172.318
iris_vpu,setup_slack_ns,0.142578
iris_vpu,synth_cells,45201
iris_vpu,timed_endpoints,78688
iris_vpu,wire_length_um,719556
