name,figure,value
zcull,bench_bin_switch_cycles,1070
zcull,bench_latency_cycles,11
zcull,bench_packets_per_kcycle,1000
zcull,cell_area_um2,4144.92
zcull,core_area_um2,19179.1
zcull,die_area_um2,28234.1
zcull,excepted_endpoints,8
zcull,exceptions,8
zcull,hold_slack_ns,0.002076
zcull,max_delays_ns,2.6667
zcull,period_ns,0.8889
zcull,power_mw,188.489
zcull,setup_slack_ns,0.00818
zcull,synth_cells,15403
zcull,timed_endpoints,30588
zcull,wire_length_um,311849
zcull_slice,bench_bin_switch_cycles,1070
zcull_slice,bench_latency_cycles,11
zcull_slice,bench_packets_per_kcycle,1000
zcull_slice,cell_area_um2,1891.22
zcull_slice,core_area_um2,4820.5
zcull_slice,die_area_um2,4906.58
zcull_slice,excepted_endpoints,0
zcull_slice,exceptions,4
zcull_slice,hold_slack_ns,0.010121
zcull_slice,period_ns,0.8889
zcull_slice,power_mw,37.0447
zcull_slice,setup_slack_ns,0.041724
zcull_slice,synth_cells,12224
zcull_slice,timed_endpoints,7362
zcull_slice,wire_length_um,116238
