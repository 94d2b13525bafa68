name,figure,value
lht,bench_lookup_latency_cycles,3
lht,bench_ops_per_cycle,6
lht,cell_area_um2,8923.66
lht,core_area_um2,21033.3
lht,die_area_um2,21033.3
lht,excepted_endpoints,2404
lht,exceptions,12
lht,hold_slack_ns,0.009794
lht,max_delays_ns,13.611
lht,period_ns,1.111
lht,power_mw,32.1735
lht,setup_slack_ns,-0.001955
lht,synth_cells,43859
lht,timed_endpoints,28763
lht,wire_length_um,748828
