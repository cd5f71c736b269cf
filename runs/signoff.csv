name,figure,value
trm,bench_demotion_cycles,198
trm,bench_hit_gbps,51.2
trm,bench_hit_latency_cycles,6
trm,bench_idle_end_ns,3950
trm,bench_idle_start_ns,950
trm,bench_load_end_ns,5817.5
trm,bench_load_start_ns,1317.5
trm,bench_migration_cycles,198
trm,bench_migration_loaded_cycles,227
trm,bench_promotion_cycles,167
trm,cell_area_um2,12250.2
trm,core_area_um2,41740.3
trm,die_area_um2,43535.6
trm,excepted_endpoints,8252
trm,exceptions,14
trm,hold_slack_ns,0.005784
trm,max_delays_ns,1.25
trm,period_ns,1.25
trm,power_mw,99.6459
trm,setup_slack_ns,0.066827
trm,synth_cells,53442
trm,timed_endpoints,86346
trm,wire_length_um,945319
trm_rev3,bench_demotion_cycles,198
trm_rev3,bench_hit_gbps,51.2
trm_rev3,bench_hit_latency_cycles,6
trm_rev3,bench_idle_end_ns,3950
trm_rev3,bench_idle_start_ns,950
trm_rev3,bench_load_end_ns,5817.5
trm_rev3,bench_load_start_ns,1317.5
trm_rev3,bench_migration_cycles,198
trm_rev3,bench_migration_loaded_cycles,251
trm_rev3,bench_promotion_cycles,167
trm_rev3,cell_area_um2,12252.3
trm_rev3,core_area_um2,41740.3
trm_rev3,die_area_um2,43535.6
trm_rev3,excepted_endpoints,8256
trm_rev3,exceptions,14
trm_rev3,hold_slack_ns,0.006054
trm_rev3,max_delays_ns,1.25
trm_rev3,period_ns,1.25
trm_rev3,power_mw,99.6471
trm_rev3,setup_slack_ns,0.066911
trm_rev3,synth_cells,53343
trm_rev3,timed_endpoints,86348
trm_rev3,wire_length_um,945723
