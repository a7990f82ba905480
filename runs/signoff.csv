name,figure,value
rec_lane,bench_idle_from_ns,957.6
rec_lane,bench_idle_to_ns,4729.6
rec_lane,bench_ingress_gbps,265.4
rec_lane,bench_one_lane_from_ns,872.7
rec_lane,bench_one_lane_to_ns,19703.5
rec_lane,bench_workload_from_ns,2483.4
rec_lane,bench_workload_gbps,231.7
rec_lane,bench_workload_to_ns,40179.8
rec_lane,cell_area_um2,7411.07
rec_lane,core_area_um2,22351.1
rec_lane,die_area_um2,22684.3
rec_lane,excepted_endpoints,0
rec_lane,exceptions,4
rec_lane,hold_slack_ns,0.002549
rec_lane,period_ns,0.943
rec_lane,power_mw,23.5847
rec_lane,setup_slack_ns,0.010329
rec_lane,synth_cells,42117
rec_lane,timed_endpoints,40876
rec_lane,wire_length_um,382514
rec_top,bench_idle_from_ns,957.6
rec_top,bench_idle_to_ns,4729.6
rec_top,bench_ingress_gbps,265.4
rec_top,bench_one_lane_from_ns,872.7
rec_top,bench_one_lane_to_ns,19703.5
rec_top,bench_workload_from_ns,2483.4
rec_top,bench_workload_to_ns,40167.6
rec_top,cell_area_um2,7136.88
rec_top,core_area_um2,144485
rec_top,die_area_um2,146150
rec_top,excepted_endpoints,18
rec_top,exceptions,10
rec_top,hold_slack_ns,-0.110008
rec_top,max_delays_ns,0.943
rec_top,multicycles,3
rec_top,period_ns,0.943
rec_top,power_mw,159.082
rec_top,setup_slack_ns,-0.366345
rec_top,synth_cells,33203
rec_top,timed_endpoints,42842
rec_top,wire_length_um,1.20749e+06
