name,figure,value
sova_lane,bench_latency_cycles,71
sova_lane,bench_latency_pair0_cycles,67
sova_lane,bench_latency_pair1_cycles,67
sova_lane,bench_latency_pair2_cycles,67
sova_lane,bench_latency_pair3_cycles,67
sova_lane,bench_latency_spread_cycles,0
sova_lane,bench_throughput_gsym_per_s,3.2
sova_lane,bench_update_window,20
sova_lane,cell_area_um2,3233.76
sova_lane,core_area_um2,7983.42
sova_lane,die_area_um2,8820.9
sova_lane,excepted_endpoints,0
sova_lane,exceptions,1
sova_lane,hold_slack_ns,0.010004
sova_lane,period_ns,1.25
sova_lane,power_mw,19.3638
sova_lane,setup_slack_ns,0.052165
sova_lane,synth_cells,19967
sova_lane,timed_endpoints,14968
sova_lane,wire_length_um,116813
sova_lane_900,bench_latency_cycles,71
sova_lane_900,bench_latency_pair0_cycles,67
sova_lane_900,bench_latency_pair1_cycles,67
sova_lane_900,bench_latency_pair2_cycles,67
sova_lane_900,bench_latency_pair3_cycles,67
sova_lane_900,bench_latency_spread_cycles,0
sova_lane_900,bench_throughput_gsym_per_s,3.6004
sova_lane_900,bench_update_window,20
sova_lane_900,cell_area_um2,3274.46
sova_lane_900,core_area_um2,7983.42
sova_lane_900,die_area_um2,8820.9
sova_lane_900,excepted_endpoints,0
sova_lane_900,exceptions,1
sova_lane_900,hold_slack_ns,0.009659
sova_lane_900,period_ns,1.111
sova_lane_900,power_mw,21.9391
sova_lane_900,setup_slack_ns,0.037215
sova_lane_900,synth_cells,19869
sova_lane_900,timed_endpoints,14964
sova_lane_900,wire_length_um,115760
sova_lane_compact,bench_latency_cycles,71
sova_lane_compact,bench_latency_pair0_cycles,67
sova_lane_compact,bench_latency_pair1_cycles,67
sova_lane_compact,bench_latency_pair2_cycles,67
sova_lane_compact,bench_latency_pair3_cycles,67
sova_lane_compact,bench_latency_spread_cycles,0
sova_lane_compact,bench_throughput_gsym_per_s,3.2
sova_lane_compact,bench_update_window,20
sova_lane_compact,cell_area_um2,3270.61
sova_lane_compact,core_area_um2,6298.56
sova_lane_compact,die_area_um2,7054.39
sova_lane_compact,excepted_endpoints,0
sova_lane_compact,exceptions,1
sova_lane_compact,hold_slack_ns,0.0098
sova_lane_compact,period_ns,1.25
sova_lane_compact,power_mw,19.4542
sova_lane_compact,setup_slack_ns,0.064036
sova_lane_compact,synth_cells,19967
sova_lane_compact,timed_endpoints,14964
sova_lane_compact,wire_length_um,128989
sova_top,bench_latency_cycles,71
sova_top,bench_latency_pair0_cycles,67
sova_top,bench_latency_pair1_cycles,67
sova_top,bench_latency_pair2_cycles,67
sova_top,bench_latency_pair3_cycles,67
sova_top,bench_latency_spread_cycles,0
sova_top,bench_throughput_gsym_per_s,3.2
sova_top,bench_update_window,20
sova_top,cell_area_um2,1248.46
sova_top,core_area_um2,41037.2
sova_top,die_area_um2,42450.4
sova_top,excepted_endpoints,1624
sova_top,exceptions,5
sova_top,hold_slack_ns,0.013322
sova_top,latency_at_planned_window_cycles,67
sova_top,max_delays_ns,11.25
sova_top,period_ns,1.25
sova_top,power_mw,80.2218
sova_top,setup_slack_ns,0.076787
sova_top,synth_cells,7487
sova_top,timed_endpoints,6714
sova_top,wire_length_um,65246.5
sova_top_900,bench_latency_cycles,71
sova_top_900,bench_latency_pair0_cycles,67
sova_top_900,bench_latency_pair1_cycles,67
sova_top_900,bench_latency_pair2_cycles,67
sova_top_900,bench_latency_pair3_cycles,67
sova_top_900,bench_latency_spread_cycles,0
sova_top_900,bench_throughput_gsym_per_s,3.6004
sova_top_900,bench_update_window,20
sova_top_900,cell_area_um2,1252.63
sova_top_900,core_area_um2,41037.2
sova_top_900,die_area_um2,42450.4
sova_top_900,excepted_endpoints,2776
sova_top_900,exceptions,5
sova_top_900,hold_slack_ns,0.013051
sova_top_900,latency_at_planned_window_cycles,67
sova_top_900,max_delays_ns,11.111
sova_top_900,period_ns,1.111
sova_top_900,power_mw,90.9289
sova_top_900,setup_slack_ns,0.079025
sova_top_900,synth_cells,7552
sova_top_900,timed_endpoints,6726
sova_top_900,wire_length_um,66332.9
sova_top_compact,bench_latency_cycles,71
sova_top_compact,bench_latency_pair0_cycles,67
sova_top_compact,bench_latency_pair1_cycles,67
sova_top_compact,bench_latency_pair2_cycles,67
sova_top_compact,bench_latency_pair3_cycles,67
sova_top_compact,bench_latency_spread_cycles,0
sova_top_compact,bench_throughput_gsym_per_s,3.2
sova_top_compact,bench_update_window,20
sova_top_compact,cell_area_um2,1254.07
sova_top_compact,core_area_um2,32842.1
sova_top_compact,die_area_um2,33721.1
sova_top_compact,excepted_endpoints,2776
sova_top_compact,exceptions,5
sova_top_compact,hold_slack_ns,0.014175
sova_top_compact,latency_at_planned_window_cycles,67
sova_top_compact,max_delays_ns,11.25
sova_top_compact,period_ns,1.25
sova_top_compact,power_mw,80.6087
sova_top_compact,setup_slack_ns,0.071205
sova_top_compact,synth_cells,7500
sova_top_compact,timed_endpoints,6726
sova_top_compact,wire_length_um,63289.6
sova_top_eco1,bench_latency_cycles,71
sova_top_eco1,bench_latency_pair0_cycles,67
sova_top_eco1,bench_latency_pair1_cycles,67
sova_top_eco1,bench_latency_pair2_cycles,67
sova_top_eco1,bench_latency_pair3_cycles,67
sova_top_eco1,bench_latency_spread_cycles,0
sova_top_eco1,bench_throughput_gsym_per_s,3.2
sova_top_eco1,bench_update_window,20
sova_top_eco1,cell_area_um2,1255.12
sova_top_eco1,core_area_um2,41037.2
sova_top_eco1,die_area_um2,42450.4
sova_top_eco1,excepted_endpoints,2776
sova_top_eco1,exceptions,5
sova_top_eco1,hold_slack_ns,0.013829
sova_top_eco1,latency_at_planned_window_cycles,67
sova_top_eco1,max_delays_ns,11.25
sova_top_eco1,period_ns,1.25
sova_top_eco1,power_mw,80.2271
sova_top_eco1,setup_slack_ns,0.079372
sova_top_eco1,synth_cells,7502
sova_top_eco1,timed_endpoints,6722
sova_top_eco1,wire_length_um,66710.6
sova_top_eco2,bench_latency_cycles,71
sova_top_eco2,bench_latency_pair0_cycles,67
sova_top_eco2,bench_latency_pair1_cycles,67
sova_top_eco2,bench_latency_pair2_cycles,67
sova_top_eco2,bench_latency_pair3_cycles,67
sova_top_eco2,bench_latency_spread_cycles,0
sova_top_eco2,bench_throughput_gsym_per_s,3.2
sova_top_eco2,bench_update_window,20
sova_top_eco2,cell_area_um2,1255.12
sova_top_eco2,core_area_um2,41037.2
sova_top_eco2,die_area_um2,42450.4
sova_top_eco2,excepted_endpoints,2776
sova_top_eco2,exceptions,5
sova_top_eco2,hold_slack_ns,0.013829
sova_top_eco2,latency_at_planned_window_cycles,67
sova_top_eco2,max_delays_ns,11.25
sova_top_eco2,period_ns,1.25
sova_top_eco2,power_mw,80.228
sova_top_eco2,setup_slack_ns,0.079391
sova_top_eco2,synth_cells,7512
sova_top_eco2,timed_endpoints,6724
sova_top_eco2,wire_length_um,66942.5
sova_top_eco3,bench_latency_cycles,71
sova_top_eco3,bench_latency_pair0_cycles,67
sova_top_eco3,bench_latency_pair1_cycles,67
sova_top_eco3,bench_latency_pair2_cycles,67
sova_top_eco3,bench_latency_pair3_cycles,67
sova_top_eco3,bench_latency_spread_cycles,0
sova_top_eco3,bench_throughput_gsym_per_s,3.2
sova_top_eco3,bench_update_window,20
sova_top_eco3,cell_area_um2,1255.12
sova_top_eco3,core_area_um2,41037.2
sova_top_eco3,die_area_um2,42450.4
sova_top_eco3,excepted_endpoints,2776
sova_top_eco3,exceptions,5
sova_top_eco3,hold_slack_ns,0.01383
sova_top_eco3,latency_at_planned_window_cycles,67
sova_top_eco3,max_delays_ns,11.25
sova_top_eco3,period_ns,1.25
sova_top_eco3,power_mw,80.2281
sova_top_eco3,setup_slack_ns,0.079413
sova_top_eco3,synth_cells,7513
sova_top_eco3,timed_endpoints,6724
sova_top_eco3,wire_length_um,67054.9
