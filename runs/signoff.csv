name,figure,value
mythen_ec,bench_cycles_per_sample,16
mythen_ec,bench_latency_cycles,28
mythen_ec,bench_workload_end_ns,486036
mythen_ec,bench_workload_start_ns,411343
mythen_ec,cell_area_um2,301383
mythen_ec,core_area_um2,4.06616e+06
mythen_ec,die_area_um2,4.07823e+06
mythen_ec,excepted_endpoints,348
mythen_ec,exceptions,14
mythen_ec,hold_slack_ns,0.067502
mythen_ec,max_delays_ns,7.27
mythen_ec,period_ns,7.27
mythen_ec,power_mw,97.0403
mythen_ec,setup_slack_ns,0.321568
mythen_ec,synth_cells,12385
mythen_ec,timed_endpoints,12237
mythen_ec,wire_length_um,1.98751e+06
mythen_leg,bench_cycles_per_sample,16
mythen_leg,bench_latency_cycles,28
mythen_leg,bench_workload_end_ns,486036
mythen_leg,bench_workload_start_ns,411343
mythen_leg,cell_area_um2,317629
mythen_leg,core_area_um2,721304
mythen_leg,die_area_um2,721304
mythen_leg,excepted_endpoints,4
mythen_leg,exceptions,6
mythen_leg,hold_slack_ns,0.037829
mythen_leg,max_delays_ns,2.91
mythen_leg,period_ns,7.27
mythen_leg,power_mw,20.8875
mythen_leg,setup_slack_ns,0.251153
mythen_leg,synth_cells,19104
mythen_leg,timed_endpoints,7983
mythen_leg,wire_length_um,959589
