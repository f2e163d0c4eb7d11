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
uop_cache_short,bench_cycles,3075
uop_cache_short,bench_hit_latency_cycles,7
uop_cache_short,bench_hit_lines_per_kcycle,1000
uop_cache_short,bench_hit_ops_per_kcycle,8000
uop_cache_short,bench_hit_window_end_ns,2647
uop_cache_short,bench_hit_window_start_ns,1709
uop_cache_short,bench_idle_end_ns,2429
uop_cache_short,bench_idle_start_ns,433
uop_cache_short,bench_lines_installed_per_kcycle_double_after_miss,203
uop_cache_short,bench_lines_installed_per_kcycle_double_cold,203
uop_cache_short,bench_lines_installed_per_kcycle_mixed_cold,203
uop_cache_short,bench_lines_installed_per_kcycle_single_after_miss,291
uop_cache_short,bench_lines_installed_per_kcycle_single_cold,203
uop_cache_short,bench_lookups_per_kcycle_during_fills_double,600
uop_cache_short,bench_lookups_per_kcycle_during_fills_single,598
uop_cache_short,cell_area_um2,9365.74
uop_cache_short,core_area_um2,49187.8
uop_cache_short,die_area_um2,49671
uop_cache_short,excepted_endpoints,324
uop_cache_short,exceptions,8
uop_cache_short,hit_gops,8.53333
uop_cache_short,hold_slack_ns,0.005032
uop_cache_short,max_delays_ns,0.9375
uop_cache_short,period_ns,0.9375
uop_cache_short,power_mw,69.7652
uop_cache_short,setup_slack_ns,0.021911
uop_cache_short,synth_cells,47773
uop_cache_short,timed_endpoints,56380
uop_cache_short,wire_length_um,762635
