name,figure,value
hlu,bench_keys_per_cycle,1.735
hlu,bench_latency_cycles,8
hlu,bench_window_full_edges_random,80
hlu,bench_window_full_edges_stored,80
hlu,bench_workload_end_ns,50677.2
hlu,bench_workload_start_ns,44011.2
hlu,cell_area_um2,9358.57
hlu,core_area_um2,108767
hlu,die_area_um2,110227
hlu,excepted_endpoints,26150
hlu,exceptions,23
hlu,hold_slack_ns,0.011364
hlu,max_delays_ns,15.111
hlu,multicycles,4
hlu,period_ns,1.111
hlu,power_mw,138.35
hlu,setup_slack_ns,0.043562
hlu,synth_cells,52364
hlu,timed_endpoints,51215
hlu,wire_length_um,1.16939e+06
hlu_eco1,bench_keys_per_cycle,1.654
hlu_eco1,bench_latency_cycles,8
hlu_eco1,bench_workload_end_ns,50677.2
hlu_eco1,bench_workload_start_ns,44011.2
hlu_eco1,cell_area_um2,9291.98
hlu_eco1,core_area_um2,108767
hlu_eco1,die_area_um2,110227
hlu_eco1,excepted_endpoints,8442
hlu_eco1,exceptions,19
hlu_eco1,hold_slack_ns,0.007004
hlu_eco1,max_delays_ns,5.111
hlu_eco1,multicycles,4
hlu_eco1,period_ns,1.111
hlu_eco1,power_mw,136.991
hlu_eco1,setup_slack_ns,0.040344
hlu_eco1,synth_cells,52325
hlu_eco1,timed_endpoints,41123
hlu_eco1,wire_length_um,1.15466e+06
hlu_eco2,bench_keys_per_cycle,1.735
hlu_eco2,bench_latency_cycles,8
hlu_eco2,bench_window_full_edges_random,80
hlu_eco2,bench_window_full_edges_stored,80
hlu_eco2,bench_workload_end_ns,50677.2
hlu_eco2,bench_workload_start_ns,44011.2
hlu_eco2,cell_area_um2,9358.57
hlu_eco2,core_area_um2,108767
hlu_eco2,die_area_um2,110227
hlu_eco2,excepted_endpoints,26150
hlu_eco2,exceptions,23
hlu_eco2,hold_slack_ns,0.011683
hlu_eco2,max_delays_ns,15.111
hlu_eco2,multicycles,4
hlu_eco2,period_ns,1.111
hlu_eco2,power_mw,138.373
hlu_eco2,setup_slack_ns,-0.086875
hlu_eco2,synth_cells,52518
hlu_eco2,timed_endpoints,51247
hlu_eco2,wire_length_um,1.18368e+06
