name,figure,value
zcull,bench_bin_switch_cycles,1070
zcull,bench_latency_cycles,11
zcull,bench_packets_per_kcycle,1000
zcull,cell_area_um2,4381.46
zcull,core_area_um2,19788
zcull,die_area_um2,30040.2
zcull,excepted_endpoints,8
zcull,exceptions,8
zcull,hold_slack_ns,0.005569
zcull,max_delays_ns,2.6667
zcull,period_ns,0.8889
zcull,power_mw,189.721
zcull,setup_slack_ns,0.050458
zcull,synth_cells,15323
zcull,timed_endpoints,30584
zcull,wire_length_um,293436
zcull_eco,bench_bin_switch_cycles,1070
zcull_eco,bench_latency_cycles,11
zcull_eco,bench_packets_per_kcycle,1000
zcull_eco,cell_area_um2,4382.08
zcull_eco,core_area_um2,19788
zcull_eco,die_area_um2,30040.2
zcull_eco,excepted_endpoints,8
zcull_eco,exceptions,8
zcull_eco,hold_slack_ns,0.005576
zcull_eco,max_delays_ns,2.6667
zcull_eco,period_ns,0.8889
zcull_eco,power_mw,189.724
zcull_eco,setup_slack_ns,0.0505
zcull_eco,synth_cells,15282
zcull_eco,timed_endpoints,30588
zcull_eco,wire_length_um,293832
zcull_slice,bench_bin_switch_cycles,1070
zcull_slice,bench_latency_cycles,11
zcull_slice,bench_packets_per_kcycle,1000
zcull_slice,cell_area_um2,2157.75
zcull_slice,core_area_um2,5127.96
zcull_slice,die_area_um2,5216.37
zcull_slice,excepted_endpoints,0
zcull_slice,exceptions,4
zcull_slice,hold_slack_ns,0.007783
zcull_slice,period_ns,0.8889
zcull_slice,power_mw,37.3034
zcull_slice,setup_slack_ns,0.026899
zcull_slice,synth_cells,13010
zcull_slice,timed_endpoints,9414
zcull_slice,wire_length_um,124425
