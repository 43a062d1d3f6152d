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
kgen_partition_1g25,bench_key_latency_cycles,11
kgen_partition_1g25,bench_partition_mkeys_per_s,312.5
kgen_partition_1g25,bench_result_latency_cycles,2
kgen_partition_1g25,bench_workload_end_ns,4250.4
kgen_partition_1g25,bench_workload_start_ns,2650.4
kgen_partition_1g25,cell_area_um2,2319.28
kgen_partition_1g25,core_area_um2,7723.9
kgen_partition_1g25,die_area_um2,7925.86
kgen_partition_1g25,excepted_endpoints,0
kgen_partition_1g25,exceptions,3
kgen_partition_1g25,hold_slack_ns,0.006612
kgen_partition_1g25,period_ns,0.8
kgen_partition_1g25,power_mw,24.817
kgen_partition_1g25,setup_slack_ns,0.01103
kgen_partition_1g25,synth_cells,8962
kgen_partition_1g25,timed_endpoints,22259
kgen_partition_1g25,wire_length_um,124390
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
kgen_top_1g25,bench_key_latency_cycles,11
kgen_top_1g25,bench_partition_mkeys_per_s,312.5
kgen_top_1g25,bench_result_latency_cycles,2
kgen_top_1g25,bench_workload_end_ns,4250.4
kgen_top_1g25,bench_workload_start_ns,2650.4
kgen_top_1g25,cell_area_um2,3297.18
kgen_top_1g25,core_area_um2,43105.9
kgen_top_1g25,die_area_um2,43791.4
kgen_top_1g25,excepted_endpoints,580
kgen_top_1g25,exceptions,23
kgen_top_1g25,hold_slack_ns,0.006553
kgen_top_1g25,max_delays_ns,0.8
kgen_top_1g25,period_ns,0.8
kgen_top_1g25,power_mw,159.322
kgen_top_1g25,setup_slack_ns,0.075866
kgen_top_1g25,synth_cells,8955
kgen_top_1g25,timed_endpoints,23314
kgen_top_1g25,wire_length_um,266843
kgen_top_2x2,bench_key_latency_cycles,10
kgen_top_2x2,bench_partition_mkeys_per_s,250
kgen_top_2x2,bench_result_latency_cycles,2
kgen_top_2x2,bench_workload_end_ns,4712
kgen_top_2x2,bench_workload_start_ns,2712
kgen_top_2x2,cell_area_um2,2762.25
kgen_top_2x2,core_area_um2,47642
kgen_top_2x2,die_area_um2,48339.3
kgen_top_2x2,excepted_endpoints,580
kgen_top_2x2,exceptions,23
kgen_top_2x2,hold_slack_ns,0.005748
kgen_top_2x2,max_delays_ns,1
kgen_top_2x2,period_ns,1
kgen_top_2x2,power_mw,128.033
kgen_top_2x2,setup_slack_ns,0.091608
kgen_top_2x2,synth_cells,8947
kgen_top_2x2,timed_endpoints,23314
kgen_top_2x2,wire_length_um,312494
