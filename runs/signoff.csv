name,figure,value
kgen_partition,bench_key_latency_cycles,10
kgen_partition,bench_partition_mkeys_per_s,250
kgen_partition,bench_result_latency_cycles,2
kgen_partition,bench_workload_end_ns,4712
kgen_partition,bench_workload_start_ns,2712
kgen_partition,cell_area_um2,2327.52
kgen_partition,core_area_um2,7723.9
kgen_partition,die_area_um2,7925.86
kgen_partition,excepted_endpoints,0
kgen_partition,exceptions,3
kgen_partition,hold_slack_ns,0.007028
kgen_partition,period_ns,1
kgen_partition,power_mw,20.0073
kgen_partition,setup_slack_ns,0.0203
kgen_partition,synth_cells,8914
kgen_partition,timed_endpoints,22334
kgen_partition,wire_length_um,125167
kgen_top,bench_key_latency_cycles,10
kgen_top,bench_partition_mkeys_per_s,250
kgen_top,bench_result_latency_cycles,2
kgen_top,bench_workload_end_ns,4712
kgen_top,bench_workload_start_ns,2712
kgen_top,cell_area_um2,3109.21
kgen_top,core_area_um2,43105.9
kgen_top,die_area_um2,43791.4
kgen_top,excepted_endpoints,580
kgen_top,exceptions,23
kgen_top,hold_slack_ns,0.003887
kgen_top,max_delays_ns,1
kgen_top,period_ns,1
kgen_top,power_mw,128.316
kgen_top,setup_slack_ns,0.122064
kgen_top,synth_cells,8947
kgen_top,timed_endpoints,23314
kgen_top,wire_length_um,264529
