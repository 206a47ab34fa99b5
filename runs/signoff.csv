name,figure,value
sova_lane,bench_latency_cycles,71
sova_lane,bench_latency_pair0_cycles,67
sova_lane,bench_latency_pair1_cycles,67
sova_lane,bench_latency_pair2_cycles,67
sova_lane,bench_latency_pair3_cycles,67
sova_lane,bench_latency_spread_cycles,0
sova_lane,bench_throughput_gsym_per_s,3.2
sova_lane,bench_update_window,20
sova_lane,cell_area_um2,3202.02
sova_lane,core_area_um2,7983.42
sova_lane,die_area_um2,8820.9
sova_lane,excepted_endpoints,0
sova_lane,exceptions,1
sova_lane,hold_slack_ns,0.009051
sova_lane,period_ns,1.25
sova_lane,power_mw,19.2736
sova_lane,setup_slack_ns,0.061884
sova_lane,synth_cells,19967
sova_lane,timed_endpoints,14874
sova_lane,wire_length_um,118606
sova_top,bench_latency_cycles,71
sova_top,bench_latency_pair0_cycles,67
sova_top,bench_latency_pair1_cycles,67
sova_top,bench_latency_pair2_cycles,67
sova_top,bench_latency_pair3_cycles,67
sova_top,bench_latency_spread_cycles,0
sova_top,bench_throughput_gsym_per_s,3.2
sova_top,bench_update_window,20
sova_top,cell_area_um2,1237.35
sova_top,core_area_um2,41037.2
sova_top,die_area_um2,42450.4
sova_top,excepted_endpoints,1624
sova_top,exceptions,5
sova_top,hold_slack_ns,0.012988
sova_top,latency_at_planned_window_cycles,67
sova_top,max_delays_ns,11.25
sova_top,period_ns,1.25
sova_top,power_mw,79.9552
sova_top,setup_slack_ns,0.141697
sova_top,synth_cells,7509
sova_top,timed_endpoints,6680
sova_top,wire_length_um,68990.1
sova_top_eco1,bench_latency_cycles,71
sova_top_eco1,bench_latency_pair0_cycles,67
sova_top_eco1,bench_latency_pair1_cycles,67
sova_top_eco1,bench_latency_pair2_cycles,67
sova_top_eco1,bench_latency_pair3_cycles,67
sova_top_eco1,bench_latency_spread_cycles,0
sova_top_eco1,bench_throughput_gsym_per_s,3.2
sova_top_eco1,bench_update_window,20
sova_top_eco1,cell_area_um2,1244.26
sova_top_eco1,core_area_um2,41037.2
sova_top_eco1,die_area_um2,42450.4
sova_top_eco1,excepted_endpoints,2776
sova_top_eco1,exceptions,5
sova_top_eco1,hold_slack_ns,0.01295
sova_top_eco1,latency_at_planned_window_cycles,67
sova_top_eco1,max_delays_ns,11.25
sova_top_eco1,period_ns,1.25
sova_top_eco1,power_mw,79.9623
sova_top_eco1,setup_slack_ns,0.117478
sova_top_eco1,synth_cells,7511
sova_top_eco1,timed_endpoints,6688
sova_top_eco1,wire_length_um,70694
