name,figure,value
ifu,bench_cycles,6138
ifu,bench_desc_rate,0.5
ifu,bench_fetch_rate,1
ifu,bench_idle_end_ns,1575.06
ifu,bench_idle_start_ns,666.264
ifu,bench_load_rate,2
ifu,bench_store_rate,1
ifu,bench_window_cycles,2400
ifu,bench_workload_end_ns,6500.76
ifu,bench_workload_start_ns,3774.36
ifu,cell_area_um2,6916.59
ifu,core_area_um2,37655.4
ifu,die_area_um2,39357.6
ifu,excepted_endpoints,0
ifu,exceptions,2
ifu,hold_slack_ns,0.007671
ifu,period_ns,1.136
ifu,power_mw,71.5542
ifu,setup_slack_ns,0.042474
ifu,synth_cells,37684
ifu,timed_endpoints,35600
ifu,wire_length_um,467830
