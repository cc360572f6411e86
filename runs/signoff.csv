name,figure,value
stch,bench_bist_cycles,5125
stch,bench_bist_two_runs_cycles,10252
stch,bench_throughput_pct,100
stch,bench_workload_end_ns,13501
stch,bench_workload_start_ns,3521.8
stch,cell_area_um2,1.03932e+06
stch,core_area_um2,6.02121e+06
stch,die_area_um2,6.13536e+06
stch,excepted_endpoints,19248
stch,exceptions,17
stch,hold_slack_ns,0.059
stch,max_delays_ns,98.3167
stch,period_ns,8.3167
stch,power_mw,310.419
stch,setup_slack_ns,0.01768
stch,synth_cells,33015
stch,timed_endpoints,60548
stch,wire_length_um,5.35497e+06
