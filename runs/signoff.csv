name,figure,value
hlu,bench_keys_per_cycle,1.654
hlu,bench_latency_cycles,8
hlu,bench_workload_end_ns,50677.2
hlu,bench_workload_start_ns,44011.2
hlu,cell_area_um2,9265.97
hlu,core_area_um2,108767
hlu,die_area_um2,110227
hlu,excepted_endpoints,8440
hlu,exceptions,19
hlu,hold_slack_ns,0.006993
hlu,max_delays_ns,5.111
hlu,multicycles,4
hlu,period_ns,1.111
hlu,power_mw,136.963
hlu,setup_slack_ns,0.040927
hlu,synth_cells,52375
hlu,timed_endpoints,41046
hlu,wire_length_um,1.15242e+06
