name,figure,value
wcb,bench_flits_per_kcycle,250
wcb,bench_idle_completion_latency,8
wcb,bench_partial_writes_per_kcycle,1000
wcb,bench_workload_end_ns,3033.33
wcb,bench_workload_start_ns,1215.33
wcb,bench_writes_per_kcycle,1000
wcb,cell_area_um2,10549.9
wcb,core_area_um2,20786.3
wcb,die_area_um2,22061.4
wcb,excepted_endpoints,364
wcb,exceptions,13
wcb,hold_slack_ns,0.002346
wcb,max_delays_ns,0.909
wcb,period_ns,0.909
wcb,power_mw,69.0042
wcb,setup_slack_ns,0.020148
wcb,synth_cells,55573
wcb,timed_endpoints,49710
wcb,wire_length_um,609310
