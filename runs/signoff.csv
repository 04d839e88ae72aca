name,figure,value
iris_lane,bench_op_cycles,32
iris_lane,bench_workload_end_ns,5585.4
iris_lane,bench_workload_start_ns,1671.7
iris_lane,cell_area_um2,5323.48
iris_lane,core_area_um2,15547.9
iris_lane,die_area_um2,16106.1
iris_lane,excepted_endpoints,0
iris_lane,exceptions,4
iris_lane,hold_slack_ns,0.008808
iris_lane,period_ns,1.176
iris_lane,power_mw,19.8752
iris_lane,setup_slack_ns,0.033989
iris_lane,synth_cells,27110
iris_lane,timed_endpoints,56560
iris_lane,wire_length_um,248570
iris_vpu,bench_op_cycles,32
iris_vpu,bench_workload_end_ns,5585.4
iris_vpu,bench_workload_start_ns,1671.7
iris_vpu,cell_area_um2,9639.86
iris_vpu,core_area_um2,32244
iris_vpu,die_area_um2,188061
iris_vpu,excepted_endpoints,156
iris_vpu,exceptions,13
iris_vpu,hold_slack_ns,0.008946
iris_vpu,max_delays_ns,6.176
iris_vpu,period_ns,1.176
iris_vpu,power_mw,171.394
iris_vpu,setup_slack_ns,0.146081
iris_vpu,synth_cells,45037
iris_vpu,timed_endpoints,90967
iris_vpu,wire_length_um,754842
