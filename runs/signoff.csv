name,figure,value
mrc,bench_ages_boundary_checks,216
mrc,bench_contention_latency_max_cycles,7
mrc,bench_cycles,21518
mrc,bench_drift_held_maintenance_age_max_cycles,453
mrc,bench_drift_held_maintenance_limit_cycles,760
mrc,bench_drift_held_read_age_max_cycles,460
mrc,bench_drift_held_read_limit_cycles,700
mrc,bench_drift_held_write_age_max_cycles,458
mrc,bench_drift_held_write_limit_cycles,730
mrc,bench_drift_hold_end_max_cycles,169
mrc,bench_drift_last_code_max_cycles,166
mrc,bench_drift_prefetch_beats_after_read,153
mrc,bench_drift_prefetch_beats_before_read,323
mrc,bench_drift_prefetch_words_exact,1280
mrc,bench_drift_prefetch_words_free_order,0
mrc,bench_idle_window_end_ns,16479.4
mrc,bench_idle_window_start_ns,879.375
mrc,bench_intake_headers_per_kcycle,1000
mrc,bench_reset_all_phase_points,24
mrc,bench_reset_mon_phase_points,48
mrc,bench_unheld_latency_max_cycles,7
mrc,bench_workload_window_end_ns,26739.4
mrc,bench_workload_window_start_ns,1739.38
mrc,cell_area_um2,7248.46
mrc,core_area_um2,20068.7
mrc,die_area_um2,21282.3
mrc,excepted_endpoints,564
mrc,exceptions,13
mrc,hold_slack_ns,0.001839
mrc,max_delays_ns,1.25
mrc,period_ns,1.25
mrc,power_mw,32.1441
mrc,setup_slack_ns,0.013717
mrc,synth_cells,49080
mrc,timed_endpoints,34862
mrc,wire_length_um,351946
