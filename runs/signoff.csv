name,figure,value
mrc,bench_contention_latency_max_cycles,7
mrc,bench_cycles,21518
mrc,bench_idle_window_end_ns,16479.4
mrc,bench_idle_window_start_ns,879.375
mrc,bench_intake_headers_per_kcycle,1000
mrc,bench_unheld_latency_max_cycles,7
mrc,bench_workload_window_end_ns,26739.4
mrc,bench_workload_window_start_ns,1739.38
mrc,cell_area_um2,7889.91
mrc,core_area_um2,20250.1
mrc,die_area_um2,21469.4
mrc,excepted_endpoints,564
mrc,exceptions,13
mrc,hold_slack_ns,-0.204402
mrc,max_delays_ns,1.25
mrc,period_ns,1.25
mrc,power_mw,34.4504
mrc,setup_slack_ns,0.059141
mrc,synth_cells,50136
mrc,timed_endpoints,35142
mrc,wire_length_um,294987
