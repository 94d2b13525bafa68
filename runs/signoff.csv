name,figure,value
lht,bench_lookup_latency_cycles,3
lht,bench_ops_per_cycle,6
lht,cell_area_um2,8912.77
lht,core_area_um2,21033.3
lht,die_area_um2,21033.3
lht,excepted_endpoints,2414
lht,exceptions,12
lht,hold_slack_ns,0.006237
lht,max_delays_ns,13.611
lht,period_ns,1.111
lht,power_mw,32.2354
lht,setup_slack_ns,0.00367
lht,synth_cells,44292
lht,timed_endpoints,28763
lht,wire_length_um,802045
lht_fast,bench_lookup_latency_cycles,3
lht_fast,bench_ops_per_cycle,6
lht_fast,cell_area_um2,9215.08
lht_fast,core_area_um2,19631
lht_fast,die_area_um2,19631
lht_fast,excepted_endpoints,2470
lht_fast,exceptions,12
lht_fast,hold_slack_ns,0.003937
lht_fast,max_delays_ns,13.5
lht_fast,period_ns,1
lht_fast,power_mw,36.5389
lht_fast,setup_slack_ns,0.005734
lht_fast,synth_cells,46545
lht_fast,timed_endpoints,28795
lht_fast,wire_length_um,758218
lht_shrink,bench_lookup_latency_cycles,3
lht_shrink,bench_ops_per_cycle,6
lht_shrink,cell_area_um2,8850.79
lht_shrink,core_area_um2,19631
lht_shrink,die_area_um2,19631
lht_shrink,excepted_endpoints,2414
lht_shrink,exceptions,12
lht_shrink,hold_slack_ns,0.006792
lht_shrink,max_delays_ns,13.611
lht_shrink,period_ns,1.111
lht_shrink,power_mw,32.2087
lht_shrink,setup_slack_ns,0.002651
lht_shrink,synth_cells,44292
lht_shrink,timed_endpoints,28763
lht_shrink,wire_length_um,763532
lht_shrink_peak,bench_lookup_latency_cycles,3
lht_shrink_peak,bench_ops_per_cycle,6
lht_shrink_peak,cell_area_um2,8945.46
lht_shrink_peak,core_area_um2,19631
lht_shrink_peak,die_area_um2,19631
lht_shrink_peak,excepted_endpoints,2472
lht_shrink_peak,exceptions,12
lht_shrink_peak,hold_slack_ns,0.006826
lht_shrink_peak,max_delays_ns,13.611
lht_shrink_peak,period_ns,1.111
lht_shrink_peak,power_mw,32.3186
lht_shrink_peak,setup_slack_ns,0.003478
lht_shrink_peak,synth_cells,44396
lht_shrink_peak,timed_endpoints,28796
lht_shrink_peak,wire_length_um,767081
lht_shrink_peak_metal,bench_lookup_latency_cycles,3
lht_shrink_peak_metal,bench_ops_per_cycle,6
lht_shrink_peak_metal,cell_area_um2,8868.82
lht_shrink_peak_metal,core_area_um2,19631
lht_shrink_peak_metal,die_area_um2,19631
lht_shrink_peak_metal,excepted_endpoints,2472
lht_shrink_peak_metal,exceptions,12
lht_shrink_peak_metal,hold_slack_ns,0.006534
lht_shrink_peak_metal,max_delays_ns,13.611
lht_shrink_peak_metal,period_ns,1.111
lht_shrink_peak_metal,power_mw,31.9989
lht_shrink_peak_metal,setup_slack_ns,0.011273
lht_shrink_peak_metal,synth_cells,57383
lht_shrink_peak_metal,timed_endpoints,28796
lht_shrink_peak_metal,wire_length_um,727805
