name,figure,value
wcb,bench_flits_per_kcycle,250
wcb,bench_idle_completion_latency,8
wcb,bench_workload_end_ns,3033.33
wcb,bench_workload_start_ns,1215.33
wcb,bench_writes_per_kcycle,1000
wcb,cell_area_um2,10345.7
wcb,core_area_um2,20310.3
wcb,die_area_um2,21571
wcb,excepted_endpoints,362
wcb,exceptions,13
wcb,hold_slack_ns,0.008096
wcb,max_delays_ns,0.909
wcb,period_ns,0.909
wcb,power_mw,69.2259
wcb,setup_slack_ns,0.003927
wcb,synth_cells,53492
wcb,timed_endpoints,49121
wcb,wire_length_um,623425
