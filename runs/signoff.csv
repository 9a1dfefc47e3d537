name,figure,value
wcb,bench_flits_per_kcycle,250
wcb,bench_idle_completion_latency,8
wcb,bench_partial_writes_per_kcycle,1000
wcb,bench_workload_end_ns,3033.33
wcb,bench_workload_start_ns,1215.33
wcb,bench_writes_per_kcycle,1000
wcb,cell_area_um2,10263.2
wcb,core_area_um2,20121.8
wcb,die_area_um2,21376.6
wcb,excepted_endpoints,364
wcb,exceptions,13
wcb,hold_slack_ns,0.005015
wcb,max_delays_ns,0.909
wcb,period_ns,0.909
wcb,power_mw,68.1164
wcb,setup_slack_ns,0.000516
wcb,synth_cells,53361
wcb,timed_endpoints,48116
wcb,wire_length_um,577482
