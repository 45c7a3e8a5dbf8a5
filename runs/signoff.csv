name,figure,value
rqs_slice,bench_cycles,7311
rqs_slice,bench_idle_latency_cycles,14
rqs_slice,bench_ingress_per_kcycle,1000
rqs_slice,bench_slice_enq_per_kcycle,1000
rqs_slice,bench_workload_end_ns,6389
rqs_slice,bench_workload_start_ns,3447
rqs_slice,cell_area_um2,5508.4
rqs_slice,core_area_um2,11583.3
rqs_slice,die_area_um2,11793
rqs_slice,excepted_endpoints,1764
rqs_slice,exceptions,9
rqs_slice,hold_slack_ns,0.007133
rqs_slice,max_delays_ns,11.176
rqs_slice,period_ns,1.176
rqs_slice,power_mw,40.6257
rqs_slice,setup_slack_ns,0.010955
rqs_slice,synth_cells,35765
rqs_slice,timed_endpoints,32268
rqs_slice,wire_length_um,209667
rqs_top,bench_cycles,7311
rqs_top,bench_idle_latency_cycles,14
rqs_top,bench_ingress_per_kcycle,1000
rqs_top,bench_slice_enq_per_kcycle,1000
rqs_top,bench_workload_end_ns,6389
rqs_top,bench_workload_start_ns,3447
rqs_top,cell_area_um2,4151.82
rqs_top,core_area_um2,122918
rqs_top,die_area_um2,123430
rqs_top,excepted_endpoints,771
rqs_top,exceptions,15
rqs_top,hold_slack_ns,0.010022
rqs_top,max_delays_ns,1.576
rqs_top,period_ns,1.176
rqs_top,power_mw,330.378
rqs_top,setup_slack_ns,0.051294
rqs_top,synth_cells,16139
rqs_top,timed_endpoints,31071
rqs_top,wire_length_um,373169
