name,figure,value
cqe,bench_cycles,3748
cqe,bench_fewer_lanes_end_ns,4691.36
cqe,bench_fewer_lanes_lane_cycles_per_row,34
cqe,bench_fewer_lanes_start_ns,2131.84
cqe,bench_idle_end_ns,3916.91
cqe,bench_idle_start_ns,2034.91
cqe,bench_lane_cycles_per_row,34
cqe,bench_partial_end_ns,3643.08
cqe,bench_partial_lane_cycles_per_row,34
cqe,bench_partial_start_ns,2107.37
cqe,bench_workload_end_ns,4207.68
cqe,bench_workload_start_ns,2160.07
cqe,cell_area_um2,6860.9
cqe,core_area_um2,247609
cqe,die_area_um2,249823
cqe,excepted_endpoints,48
cqe,exceptions,18
cqe,hold_slack_ns,0.006159
cqe,max_delays_ns,2.823
cqe,period_ns,0.941
cqe,power_mw,256.824
cqe,setup_slack_ns,0.01169
cqe,synth_cells,36082
cqe,timed_endpoints,36204
cqe,wire_length_um,594284
cqe_lane,bench_cycles,3748
cqe_lane,bench_fewer_lanes_end_ns,4691.36
cqe_lane,bench_fewer_lanes_lane_cycles_per_row,34
cqe_lane,bench_fewer_lanes_start_ns,2131.84
cqe_lane,bench_idle_end_ns,3916.91
cqe_lane,bench_idle_start_ns,2034.91
cqe_lane,bench_lane_cycles_per_row,34
cqe_lane,bench_partial_end_ns,3643.08
cqe_lane,bench_partial_lane_cycles_per_row,34
cqe_lane,bench_partial_start_ns,2107.37
cqe_lane,bench_workload_end_ns,4207.68
cqe_lane,bench_workload_start_ns,2160.07
cqe_lane,cell_area_um2,13282.1
cqe_lane,core_area_um2,30980.5
cqe_lane,die_area_um2,31368.2
cqe_lane,excepted_endpoints,0
cqe_lane,exceptions,2
cqe_lane,hold_slack_ns,0.004799
cqe_lane,period_ns,0.941
cqe_lane,power_mw,40.6258
cqe_lane,setup_slack_ns,0.035058
cqe_lane,synth_cells,85664
cqe_lane,timed_endpoints,43876
cqe_lane,wire_length_um,419117
