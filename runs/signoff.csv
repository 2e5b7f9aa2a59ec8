name,figure,value
zcull,bench_bin_switch_cycles,1071
zcull,bench_latency_cycles,12
zcull,bench_packets_per_kcycle,1000
zcull,cell_area_um2,4296.62
zcull,core_area_um2,19179.1
zcull,die_area_um2,28234.1
zcull,excepted_endpoints,8
zcull,exceptions,8
zcull,hold_slack_ns,0.010536
zcull,max_delays_ns,2.4999
zcull,period_ns,0.8333
zcull,power_mw,197.46
zcull,setup_slack_ns,0.020136
zcull,synth_cells,16427
zcull,timed_endpoints,32222
zcull,wire_length_um,329642
zcull_rev,bench_bin_switch_cycles,1071
zcull_rev,bench_latency_cycles,12
zcull_rev,bench_packets_per_kcycle,1000
zcull_rev,cell_area_um2,4296.62
zcull_rev,core_area_um2,19179.1
zcull_rev,die_area_um2,28234.1
zcull_rev,excepted_endpoints,8
zcull_rev,exceptions,8
zcull_rev,hold_slack_ns,0.010536
zcull_rev,max_delays_ns,2.4999
zcull_rev,period_ns,0.8333
zcull_rev,power_mw,197.465
zcull_rev,setup_slack_ns,0.020109
zcull_rev,synth_cells,16420
zcull_rev,timed_endpoints,32226
zcull_rev,wire_length_um,330659
zcull_slice,bench_bin_switch_cycles,1071
zcull_slice,bench_latency_cycles,12
zcull_slice,bench_packets_per_kcycle,1000
zcull_slice,cell_area_um2,1892.73
zcull_slice,core_area_um2,4768.24
zcull_slice,die_area_um2,4853.39
zcull_slice,excepted_endpoints,0
zcull_slice,exceptions,4
zcull_slice,hold_slack_ns,0.009437
zcull_slice,period_ns,0.8333
zcull_slice,power_mw,38.8553
zcull_slice,setup_slack_ns,0.031881
zcull_slice,synth_cells,12000
zcull_slice,timed_endpoints,7362
zcull_slice,wire_length_um,113534
