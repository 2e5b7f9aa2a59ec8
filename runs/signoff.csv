name,figure,value
zcull,bench_bin_switch_cycles,1071
zcull,bench_latency_cycles,12
zcull,bench_packets_per_kcycle,1000
zcull,cell_area_um2,4321.03
zcull,core_area_um2,19179.1
zcull,die_area_um2,28234.1
zcull,excepted_endpoints,8
zcull,exceptions,8
zcull,hold_slack_ns,0.006273
zcull,max_delays_ns,2.4999
zcull,period_ns,0.8333
zcull,power_mw,197.734
zcull,setup_slack_ns,0.034509
zcull,synth_cells,16353
zcull,timed_endpoints,32226
zcull,wire_length_um,344924
zcull_field,bench_bin_switch_cycles,1071
zcull_field,bench_latency_cycles,12
zcull_field,bench_packets_per_kcycle,1000
zcull_field,cell_area_um2,4321.03
zcull_field,core_area_um2,19179.1
zcull_field,die_area_um2,28234.1
zcull_field,excepted_endpoints,8
zcull_field,exceptions,8
zcull_field,hold_slack_ns,0.006273
zcull_field,max_delays_ns,2.4999
zcull_field,period_ns,0.8333
zcull_field,power_mw,197.734
zcull_field,setup_slack_ns,0.034509
zcull_field,synth_cells,16480
zcull_field,timed_endpoints,32226
zcull_field,wire_length_um,344924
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
