name,figure,value
kgen_partition,bench_key_latency_cycles,10
kgen_partition,bench_partition_mkeys_per_s,250
kgen_partition,bench_result_latency_cycles,2
kgen_partition,bench_workload_end_ns,4712
kgen_partition,bench_workload_start_ns,2712
kgen_partition,cell_area_um2,2310.59
kgen_partition,core_area_um2,7723.9
kgen_partition,die_area_um2,7925.86
kgen_partition,excepted_endpoints,0
kgen_partition,exceptions,3
kgen_partition,hold_slack_ns,0.006811
kgen_partition,period_ns,1
kgen_partition,power_mw,19.8731
kgen_partition,setup_slack_ns,0.035115
kgen_partition,synth_cells,8915
kgen_partition,timed_endpoints,22334
kgen_partition,wire_length_um,124254
kgen_partition_1g25,bench_key_latency_cycles,11
kgen_partition_1g25,bench_partition_mkeys_per_s,312.5
kgen_partition_1g25,bench_result_latency_cycles,2
kgen_partition_1g25,bench_workload_end_ns,4250.4
kgen_partition_1g25,bench_workload_start_ns,2650.4
kgen_partition_1g25,cell_area_um2,2351.49
kgen_partition_1g25,core_area_um2,7723.9
kgen_partition_1g25,die_area_um2,7925.86
kgen_partition_1g25,excepted_endpoints,0
kgen_partition_1g25,exceptions,3
kgen_partition_1g25,hold_slack_ns,0.007853
kgen_partition_1g25,period_ns,0.8
kgen_partition_1g25,power_mw,24.7006
kgen_partition_1g25,setup_slack_ns,0.023291
kgen_partition_1g25,synth_cells,8981
kgen_partition_1g25,timed_endpoints,22259
kgen_partition_1g25,wire_length_um,124669
kgen_top,bench_key_latency_cycles,10
kgen_top,bench_partition_mkeys_per_s,250
kgen_top,bench_result_latency_cycles,2
kgen_top,bench_workload_end_ns,4712
kgen_top,bench_workload_start_ns,2712
kgen_top,cell_area_um2,3260.74
kgen_top,core_area_um2,43105.9
kgen_top,die_area_um2,43791.4
kgen_top,excepted_endpoints,580
kgen_top,exceptions,23
kgen_top,hold_slack_ns,0.006563
kgen_top,max_delays_ns,1
kgen_top,period_ns,1
kgen_top,power_mw,127.999
kgen_top,setup_slack_ns,0.127185
kgen_top,synth_cells,9253
kgen_top,timed_endpoints,24012
kgen_top,wire_length_um,264967
kgen_top_1g25,bench_key_latency_cycles,11
kgen_top_1g25,bench_partition_mkeys_per_s,312.5
kgen_top_1g25,bench_result_latency_cycles,2
kgen_top_1g25,bench_workload_end_ns,4250.4
kgen_top_1g25,bench_workload_start_ns,2650.4
kgen_top_1g25,cell_area_um2,3420.15
kgen_top_1g25,core_area_um2,43105.9
kgen_top_1g25,die_area_um2,43791.4
kgen_top_1g25,excepted_endpoints,580
kgen_top_1g25,exceptions,23
kgen_top_1g25,hold_slack_ns,0.007277
kgen_top_1g25,max_delays_ns,0.8
kgen_top_1g25,period_ns,0.8
kgen_top_1g25,power_mw,158.95
kgen_top_1g25,setup_slack_ns,0.037394
kgen_top_1g25,synth_cells,9261
kgen_top_1g25,timed_endpoints,24012
kgen_top_1g25,wire_length_um,272344
kgen_top_2x2,bench_key_latency_cycles,10
kgen_top_2x2,bench_partition_mkeys_per_s,250
kgen_top_2x2,bench_result_latency_cycles,2
kgen_top_2x2,bench_workload_end_ns,4712
kgen_top_2x2,bench_workload_start_ns,2712
kgen_top_2x2,cell_area_um2,2960.03
kgen_top_2x2,core_area_um2,47642
kgen_top_2x2,die_area_um2,48339.3
kgen_top_2x2,excepted_endpoints,580
kgen_top_2x2,exceptions,23
kgen_top_2x2,hold_slack_ns,0.007822
kgen_top_2x2,max_delays_ns,1
kgen_top_2x2,period_ns,1
kgen_top_2x2,power_mw,127.603
kgen_top_2x2,setup_slack_ns,0.106586
kgen_top_2x2,synth_cells,9253
kgen_top_2x2,timed_endpoints,24012
kgen_top_2x2,wire_length_um,316034
