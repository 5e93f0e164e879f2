name,figure,value
ebp_frontend,bench_hit_percent,89.51
ebp_frontend,bench_indices_per_clock,1
ebp_frontend,bench_memory_latency_cycles,72.43
ebp_frontend,bench_miss_runs_128_hit_percent,90
ebp_frontend,bench_miss_runs_128_indices_per_clock,0.9735
ebp_frontend,bench_miss_runs_128_memory_latency_cycles,401.41
ebp_frontend,bench_miss_runs_32_hit_percent,90
ebp_frontend,bench_miss_runs_32_indices_per_clock,0.9907
ebp_frontend,bench_miss_runs_32_memory_latency_cycles,172.71
ebp_frontend,bench_miss_runs_64_hit_percent,90
ebp_frontend,bench_miss_runs_64_indices_per_clock,0.9743
ebp_frontend,bench_miss_runs_64_memory_latency_cycles,436.42
ebp_frontend,bench_rate_1024,1
ebp_frontend,bench_window_end_ns,21436
ebp_frontend,bench_window_start_ns,13759.9
ebp_frontend,cell_area_um2,2828.74
ebp_frontend,core_area_um2,17428.3
ebp_frontend,die_area_um2,18139.9
ebp_frontend,excepted_endpoints,0
ebp_frontend,exceptions,4
ebp_frontend,hold_slack_ns,0.007766
ebp_frontend,period_ns,0.833
ebp_frontend,power_mw,59.1752
ebp_frontend,setup_slack_ns,0.017607
ebp_frontend,synth_cells,13441
ebp_frontend,timed_endpoints,18576
ebp_frontend,wire_length_um,218480
ebp_slice,bench_hit_percent,89.51
ebp_slice,bench_indices_per_clock,1
ebp_slice,bench_memory_latency_cycles,72.43
ebp_slice,bench_miss_runs_128_hit_percent,90
ebp_slice,bench_miss_runs_128_indices_per_clock,0.9735
ebp_slice,bench_miss_runs_128_memory_latency_cycles,401.41
ebp_slice,bench_miss_runs_32_hit_percent,90
ebp_slice,bench_miss_runs_32_indices_per_clock,0.9907
ebp_slice,bench_miss_runs_32_memory_latency_cycles,172.71
ebp_slice,bench_miss_runs_64_hit_percent,90
ebp_slice,bench_miss_runs_64_indices_per_clock,0.9743
ebp_slice,bench_miss_runs_64_memory_latency_cycles,436.42
ebp_slice,bench_rate_1024,1
ebp_slice,bench_window_end_ns,21436
ebp_slice,bench_window_start_ns,13759.9
ebp_slice,cell_area_um2,4993.55
ebp_slice,core_area_um2,17732.5
ebp_slice,die_area_um2,18312.5
ebp_slice,excepted_endpoints,0
ebp_slice,exceptions,4
ebp_slice,hold_slack_ns,0.007149
ebp_slice,period_ns,0.833
ebp_slice,power_mw,77.0391
ebp_slice,setup_slack_ns,0.05673
ebp_slice,synth_cells,30604
ebp_slice,timed_endpoints,22014
ebp_slice,wire_length_um,251532
ebp_top,bench_hit_percent,89.51
ebp_top,bench_indices_per_clock,1
ebp_top,bench_memory_latency_cycles,72.43
ebp_top,bench_miss_runs_128_hit_percent,90
ebp_top,bench_miss_runs_128_indices_per_clock,0.9735
ebp_top,bench_miss_runs_128_memory_latency_cycles,401.41
ebp_top,bench_miss_runs_32_hit_percent,90
ebp_top,bench_miss_runs_32_indices_per_clock,0.9907
ebp_top,bench_miss_runs_32_memory_latency_cycles,172.71
ebp_top,bench_miss_runs_64_hit_percent,90
ebp_top,bench_miss_runs_64_indices_per_clock,0.9743
ebp_top,bench_miss_runs_64_memory_latency_cycles,436.42
ebp_top,bench_rate_1024,1
ebp_top,bench_window_end_ns,21436
ebp_top,bench_window_start_ns,13759.9
ebp_top,cell_area_um2,2105.4
ebp_top,core_area_um2,120295
ebp_top,die_area_um2,121817
ebp_top,excepted_endpoints,836
ebp_top,exceptions,18
ebp_top,hold_slack_ns,0.01565
ebp_top,max_delays_ns,10.833
ebp_top,period_ns,0.833
ebp_top,power_mw,371.975
ebp_top,setup_slack_ns,0.021585
ebp_top,synth_cells,6820
ebp_top,timed_endpoints,13759
ebp_top,wire_length_um,230781
ebp_top_eco,bench_hit_percent,89.51
ebp_top_eco,bench_indices_per_clock,1
ebp_top_eco,bench_memory_latency_cycles,71.84
ebp_top_eco,bench_rate_1024,1
ebp_top_eco,bench_window_end_ns,22784.6
ebp_top_eco,bench_window_start_ns,14150.1
ebp_top_eco,cell_area_um2,1815.28
ebp_top_eco,core_area_um2,119784
ebp_top_eco,die_area_um2,121302
ebp_top_eco,excepted_endpoints,788
ebp_top_eco,exceptions,16
ebp_top_eco,hold_slack_ns,0.0119
ebp_top_eco,max_delays_ns,10.937
ebp_top_eco,period_ns,0.937
ebp_top_eco,power_mw,513.394
ebp_top_eco,setup_slack_ns,0.030736
ebp_top_eco,synth_cells,6492
ebp_top_eco,timed_endpoints,13459
ebp_top_eco,wire_length_um,225258
