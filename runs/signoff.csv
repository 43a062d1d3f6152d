name,figure,value
kgen_partition,bench_key_latency_cycles,10
kgen_partition,bench_partition_mkeys_per_s,250
kgen_partition,bench_result_latency_cycles,2
kgen_partition,bench_workload_end_ns,6872
kgen_partition,bench_workload_start_ns,4872
kgen_partition,cell_area_um2,2268.78
kgen_partition,core_area_um2,7723.9
kgen_partition,die_area_um2,7925.86
kgen_partition,excepted_endpoints,0
kgen_partition,exceptions,3
kgen_partition,hold_slack_ns,0.005566
kgen_partition,period_ns,1
kgen_partition,power_mw,19.5173
kgen_partition,setup_slack_ns,0.14124
kgen_partition,synth_cells,9053
kgen_partition,timed_endpoints,22334
kgen_partition,wire_length_um,128588
