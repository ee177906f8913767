name,figure,value
ktx,bench_flood_update_cycles,696
ktx,bench_throughput_mbps,27940.8
ktx,bench_update_cycles,696
ktx,bench_workload_end_ns,44784.4
ktx,bench_workload_start_ns,11947
ktx,cell_area_um2,13425.2
ktx,core_area_um2,42998.2
ktx,die_area_um2,42998.2
ktx,excepted_endpoints,42966
ktx,exceptions,32
ktx,hold_slack_ns,0.009648
ktx,max_delays_ns,10.9143
ktx,period_ns,0.914285
ktx,power_mw,64.5253
ktx,setup_slack_ns,0.055123
ktx,synth_cells,83995
ktx,timed_endpoints,89961
ktx,wire_length_um,740066
ktx_1250,bench_flood_update_cycles,696
ktx_1250,bench_throughput_mbps,31932.3
ktx_1250,bench_update_cycles,696
ktx_1250,bench_workload_end_ns,39580.8
ktx_1250,bench_workload_start_ns,10848
ktx_1250,cell_area_um2,13623.9
ktx_1250,core_area_um2,42998.2
ktx_1250,die_area_um2,42998.2
ktx_1250,excepted_endpoints,43192
ktx_1250,exceptions,32
ktx_1250,hold_slack_ns,0.001201
ktx_1250,max_delays_ns,10.8
ktx_1250,period_ns,0.8
ktx_1250,power_mw,73.9432
ktx_1250,setup_slack_ns,0.034289
ktx_1250,synth_cells,84998
ktx_1250,timed_endpoints,90026
ktx_1250,wire_length_um,748320
ktx_1250_leakage,bench_flood_update_cycles,696
ktx_1250_leakage,bench_throughput_mbps,31932.3
ktx_1250_leakage,bench_update_cycles,696
ktx_1250_leakage,bench_workload_end_ns,39580.8
ktx_1250_leakage,bench_workload_start_ns,10848
ktx_1250_leakage,cell_area_um2,13623.9
ktx_1250_leakage,core_area_um2,42998.2
ktx_1250_leakage,die_area_um2,42998.2
ktx_1250_leakage,excepted_endpoints,43192
ktx_1250_leakage,exceptions,32
ktx_1250_leakage,hold_slack_ns,0.000789
ktx_1250_leakage,max_delays_ns,10.8
ktx_1250_leakage,period_ns,0.8
ktx_1250_leakage,power_mw,73.7232
ktx_1250_leakage,setup_slack_ns,0.00438
ktx_1250_leakage,synth_cells,84998
ktx_1250_leakage,timed_endpoints,90026
ktx_1250_leakage,wire_length_um,748320
ktx_1250_rev2,bench_flood_update_cycles,696
ktx_1250_rev2,bench_throughput_mbps,31932.3
ktx_1250_rev2,bench_update_cycles,696
ktx_1250_rev2,bench_workload_end_ns,39580.8
ktx_1250_rev2,bench_workload_start_ns,10848
ktx_1250_rev2,cell_area_um2,13623.9
ktx_1250_rev2,core_area_um2,42998.2
ktx_1250_rev2,die_area_um2,42998.2
ktx_1250_rev2,excepted_endpoints,43198
ktx_1250_rev2,exceptions,32
ktx_1250_rev2,hold_slack_ns,0.001218
ktx_1250_rev2,max_delays_ns,10.8
ktx_1250_rev2,period_ns,0.8
ktx_1250_rev2,power_mw,73.7235
ktx_1250_rev2,setup_slack_ns,0.005045
ktx_1250_rev2,synth_cells,85517
ktx_1250_rev2,timed_endpoints,90029
ktx_1250_rev2,wire_length_um,748742
ktx_leakage,bench_flood_update_cycles,696
ktx_leakage,bench_throughput_mbps,27940.8
ktx_leakage,bench_update_cycles,696
ktx_leakage,bench_workload_end_ns,44784.4
ktx_leakage,bench_workload_start_ns,11947
ktx_leakage,cell_area_um2,13425.2
ktx_leakage,core_area_um2,42998.2
ktx_leakage,die_area_um2,42998.2
ktx_leakage,excepted_endpoints,42966
ktx_leakage,exceptions,32
ktx_leakage,hold_slack_ns,0.009501
ktx_leakage,max_delays_ns,10.9143
ktx_leakage,period_ns,0.914285
ktx_leakage,power_mw,64.4011
ktx_leakage,setup_slack_ns,0.005201
ktx_leakage,synth_cells,83995
ktx_leakage,timed_endpoints,89961
ktx_leakage,wire_length_um,740066
ktx_rev2,bench_flood_update_cycles,696
ktx_rev2,bench_throughput_mbps,27940.8
ktx_rev2,bench_update_cycles,696
ktx_rev2,bench_workload_end_ns,44784.4
ktx_rev2,bench_workload_start_ns,11947
ktx_rev2,cell_area_um2,13425.2
ktx_rev2,core_area_um2,42998.2
ktx_rev2,die_area_um2,42998.2
ktx_rev2,excepted_endpoints,42972
ktx_rev2,exceptions,32
ktx_rev2,hold_slack_ns,0.009501
ktx_rev2,max_delays_ns,10.9143
ktx_rev2,period_ns,0.914285
ktx_rev2,power_mw,64.4012
ktx_rev2,setup_slack_ns,0.005201
ktx_rev2,synth_cells,82988
ktx_rev2,timed_endpoints,89964
ktx_rev2,wire_length_um,740470
