name,figure,value
uop_cache,bench_cycles,3075
uop_cache,bench_hit_latency_cycles,7
uop_cache,bench_hit_lines_per_kcycle,1000
uop_cache,bench_hit_ops_per_kcycle,8000
uop_cache,bench_hit_window_end_ns,2647
uop_cache,bench_hit_window_start_ns,1709
uop_cache,bench_idle_end_ns,2429
uop_cache,bench_idle_start_ns,433
uop_cache,bench_lines_installed_per_kcycle_double_after_miss,203
uop_cache,bench_lines_installed_per_kcycle_double_cold,203
uop_cache,bench_lines_installed_per_kcycle_mixed_cold,203
uop_cache,bench_lines_installed_per_kcycle_single_after_miss,291
uop_cache,bench_lines_installed_per_kcycle_single_cold,203
uop_cache,bench_lookups_per_kcycle_during_fills_double,600
uop_cache,bench_lookups_per_kcycle_during_fills_single,598
uop_cache,cell_area_um2,9261
uop_cache,core_area_um2,49250.1
uop_cache,die_area_um2,49743.9
uop_cache,excepted_endpoints,324
uop_cache,exceptions,8
uop_cache,hit_gops,8.53333
uop_cache,hold_slack_ns,0.003077
uop_cache,max_delays_ns,0.9375
uop_cache,period_ns,0.9375
uop_cache,power_mw,69.4834
uop_cache,setup_slack_ns,0.032251
uop_cache,synth_cells,47773
uop_cache,timed_endpoints,56380
uop_cache,wire_length_um,686532
uop_cache_eco1,bench_cycles,3057
uop_cache_eco1,bench_hit_latency_cycles,7
uop_cache_eco1,bench_hit_lines_per_kcycle,1000
uop_cache_eco1,bench_hit_ops_per_kcycle,8000
uop_cache_eco1,bench_hit_window_end_ns,2921
uop_cache_eco1,bench_hit_window_start_ns,1879
uop_cache_eco1,bench_idle_end_ns,2849
uop_cache_eco1,bench_idle_start_ns,454
uop_cache_eco1,bench_lines_installed_per_kcycle_double_after_miss,203
uop_cache_eco1,bench_lines_installed_per_kcycle_double_cold,203
uop_cache_eco1,bench_lines_installed_per_kcycle_mixed_cold,203
uop_cache_eco1,bench_lines_installed_per_kcycle_single_after_miss,291
uop_cache_eco1,bench_lines_installed_per_kcycle_single_cold,203
uop_cache_eco1,bench_lookups_per_kcycle_during_fills_double,601
uop_cache_eco1,bench_lookups_per_kcycle_during_fills_single,598
uop_cache_eco1,cell_area_um2,9022.13
uop_cache_eco1,core_area_um2,49250.1
uop_cache_eco1,die_area_um2,49743.9
uop_cache_eco1,excepted_endpoints,324
uop_cache_eco1,exceptions,8
uop_cache_eco1,hit_gops,7.67998
uop_cache_eco1,hold_slack_ns,0.008118
uop_cache_eco1,max_delays_ns,1.04167
uop_cache_eco1,period_ns,1.04167
uop_cache_eco1,power_mw,61.887
uop_cache_eco1,setup_slack_ns,0.063961
uop_cache_eco1,synth_cells,47943
uop_cache_eco1,timed_endpoints,56258
uop_cache_eco1,wire_length_um,661651
uop_cache_eco2,bench_cycles,3075
uop_cache_eco2,bench_hit_latency_cycles,7
uop_cache_eco2,bench_hit_lines_per_kcycle,1000
uop_cache_eco2,bench_hit_ops_per_kcycle,8000
uop_cache_eco2,bench_hit_window_end_ns,2647
uop_cache_eco2,bench_hit_window_start_ns,1709
uop_cache_eco2,bench_idle_end_ns,2429
uop_cache_eco2,bench_idle_start_ns,433
uop_cache_eco2,bench_lines_installed_per_kcycle_double_after_miss,203
uop_cache_eco2,bench_lines_installed_per_kcycle_double_cold,203
uop_cache_eco2,bench_lines_installed_per_kcycle_mixed_cold,203
uop_cache_eco2,bench_lines_installed_per_kcycle_single_after_miss,291
uop_cache_eco2,bench_lines_installed_per_kcycle_single_cold,203
uop_cache_eco2,bench_lookups_per_kcycle_during_fills_double,600
uop_cache_eco2,bench_lookups_per_kcycle_during_fills_single,598
uop_cache_eco2,cell_area_um2,9292.01
uop_cache_eco2,core_area_um2,49250.1
uop_cache_eco2,die_area_um2,49743.9
uop_cache_eco2,excepted_endpoints,324
uop_cache_eco2,exceptions,8
uop_cache_eco2,hit_gops,8.53333
uop_cache_eco2,hold_slack_ns,0.00497
uop_cache_eco2,max_delays_ns,0.9375
uop_cache_eco2,period_ns,0.9375
uop_cache_eco2,power_mw,69.8791
uop_cache_eco2,setup_slack_ns,0.035438
uop_cache_eco2,synth_cells,47773
uop_cache_eco2,timed_endpoints,56385
uop_cache_eco2,wire_length_um,689139
