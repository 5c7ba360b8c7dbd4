name,figure,value
ifu,bench_cycles,6569
ifu,bench_decode_receiver_filled,19
ifu,bench_desc_rate,0.5
ifu,bench_fetch_rate,1
ifu,bench_idle_end_ns,1610.28
ifu,bench_idle_start_ns,701.48
ifu,bench_issue_receiver_filled,42
ifu,bench_load_rate,2
ifu,bench_single_thread_desc_rate,0.5
ifu,bench_single_thread_longest_burst,1
ifu,bench_single_thread_prefetched_burst,5
ifu,bench_single_thread_window_cycles,2000
ifu,bench_store_rate,1
ifu,bench_window_cycles,2400
ifu,bench_workload_end_ns,6500.76
ifu,bench_workload_start_ns,3774.36
ifu,cell_area_um2,7076.01
ifu,core_area_um2,38812
ifu,die_area_um2,40539.9
ifu,excepted_endpoints,0
ifu,exceptions,2
ifu,hold_slack_ns,0.005508
ifu,period_ns,1.136
ifu,power_mw,69.8935
ifu,setup_slack_ns,0.025896
ifu,synth_cells,42424
ifu,timed_endpoints,38308
ifu,wire_length_um,492961
ifu_eco915,bench_cycles,6569
ifu_eco915,bench_decode_receiver_filled,19
ifu_eco915,bench_desc_rate,0.5
ifu_eco915,bench_fetch_rate,1
ifu_eco915,bench_idle_end_ns,1610.28
ifu_eco915,bench_idle_start_ns,701.48
ifu_eco915,bench_issue_receiver_filled,42
ifu_eco915,bench_load_rate,2
ifu_eco915,bench_single_thread_desc_rate,0.5
ifu_eco915,bench_single_thread_longest_burst,1
ifu_eco915,bench_single_thread_prefetched_burst,5
ifu_eco915,bench_single_thread_window_cycles,2000
ifu_eco915,bench_store_rate,1
ifu_eco915,bench_window_cycles,2400
ifu_eco915,bench_workload_end_ns,6500.76
ifu_eco915,bench_workload_start_ns,3774.36
ifu_eco915,cell_area_um2,7076.04
ifu_eco915,core_area_um2,38812
ifu_eco915,die_area_um2,40539.9
ifu_eco915,excepted_endpoints,0
ifu_eco915,exceptions,2
ifu_eco915,hold_slack_ns,0.005673
ifu_eco915,period_ns,1.092
ifu_eco915,power_mw,71.4469
ifu_eco915,setup_slack_ns,0.010861
ifu_eco915,synth_cells,45244
ifu_eco915,timed_endpoints,38308
ifu_eco915,wire_length_um,492954
ifu_eco915_1,bench_cycles,6569
ifu_eco915_1,bench_decode_receiver_filled,19
ifu_eco915_1,bench_desc_rate,0.5
ifu_eco915_1,bench_fetch_rate,1
ifu_eco915_1,bench_idle_end_ns,1610.28
ifu_eco915_1,bench_idle_start_ns,701.48
ifu_eco915_1,bench_issue_receiver_filled,42
ifu_eco915_1,bench_load_rate,2
ifu_eco915_1,bench_single_thread_desc_rate,0.5
ifu_eco915_1,bench_single_thread_longest_burst,1
ifu_eco915_1,bench_single_thread_prefetched_burst,5
ifu_eco915_1,bench_single_thread_window_cycles,2000
ifu_eco915_1,bench_store_rate,1
ifu_eco915_1,bench_window_cycles,2400
ifu_eco915_1,bench_workload_end_ns,6500.76
ifu_eco915_1,bench_workload_start_ns,3774.36
ifu_eco915_1,cell_area_um2,7076.04
ifu_eco915_1,core_area_um2,38812
ifu_eco915_1,die_area_um2,40539.9
ifu_eco915_1,excepted_endpoints,0
ifu_eco915_1,exceptions,2
ifu_eco915_1,hold_slack_ns,0.005673
ifu_eco915_1,period_ns,1.092
ifu_eco915_1,power_mw,71.4469
ifu_eco915_1,setup_slack_ns,0.010861
ifu_eco915_1,synth_cells,45244
ifu_eco915_1,timed_endpoints,38308
ifu_eco915_1,wire_length_um,492954
