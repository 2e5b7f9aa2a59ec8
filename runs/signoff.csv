name,figure,value
zcull,bench_bin_switch_cycles,1071
zcull,bench_latency_cycles,12
zcull,bench_packets_per_kcycle,1000
zcull,cell_area_um2,4457.02
zcull,core_area_um2,19179.1
zcull,die_area_um2,28234.1
zcull,excepted_endpoints,8
zcull,exceptions,8
zcull,hold_slack_ns,0.008784
zcull,max_delays_ns,2.4999
zcull,period_ns,0.8333
zcull,power_mw,197.213
zcull,setup_slack_ns,0.019367
zcull,synth_cells,16435
zcull,timed_endpoints,32222
zcull,wire_length_um,341379
zcull_slice,bench_bin_switch_cycles,1071
zcull_slice,bench_latency_cycles,12
zcull_slice,bench_packets_per_kcycle,1000
zcull_slice,cell_area_um2,1887.92
zcull_slice,core_area_um2,4768.24
zcull_slice,die_area_um2,4853.39
zcull_slice,excepted_endpoints,0
zcull_slice,exceptions,4
zcull_slice,hold_slack_ns,0.008131
zcull_slice,period_ns,0.8333
zcull_slice,power_mw,38.8582
zcull_slice,setup_slack_ns,0.022639
zcull_slice,synth_cells,11894
zcull_slice,timed_endpoints,7362
zcull_slice,wire_length_um,115484
