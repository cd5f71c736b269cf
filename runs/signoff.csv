name,figure,value
trm,bench_demotion_cycles,291
trm,bench_hit_gbps,51.2
trm,bench_hit_latency_cycles,6
trm,bench_idle_end_ns,3950
trm,bench_idle_start_ns,950
trm,bench_load_end_ns,5767.5
trm,bench_load_start_ns,1267.5
trm,bench_migration_cycles,379
trm,bench_migration_loaded_cycles,458
trm,bench_promotion_cycles,379
trm,cell_area_um2,14251.9
trm,core_area_um2,44142.2
trm,die_area_um2,45987.9
trm,excepted_endpoints,8268
trm,exceptions,14
trm,hold_slack_ns,0.012527
trm,max_delays_ns,1.25
trm,period_ns,1.25
trm,power_mw,102.767
trm,setup_slack_ns,0.077357
trm,synth_cells,58562
trm,timed_endpoints,94716
trm,wire_length_um,1.0037e+06
