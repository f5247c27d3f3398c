name,figure,value
mythen_ec,bench_cycles_per_sample,16
mythen_ec,bench_latency_cycles,29
mythen_ec,bench_workload_end_ns,446916
mythen_ec,bench_workload_start_ns,372223
mythen_ec,cell_area_um2,301154
mythen_ec,core_area_um2,4.06616e+06
mythen_ec,die_area_um2,4.07823e+06
mythen_ec,excepted_endpoints,348
mythen_ec,exceptions,14
mythen_ec,hold_slack_ns,0.064722
mythen_ec,max_delays_ns,7.27
mythen_ec,period_ns,7.27
mythen_ec,power_mw,97.9843
mythen_ec,setup_slack_ns,0.519896
mythen_ec,synth_cells,12361
mythen_ec,timed_endpoints,12211
mythen_ec,wire_length_um,1.9791e+06
mythen_leg,bench_cycles_per_sample,16
mythen_leg,bench_latency_cycles,29
mythen_leg,bench_workload_end_ns,446916
mythen_leg,bench_workload_start_ns,372223
mythen_leg,cell_area_um2,317411
mythen_leg,core_area_um2,721304
mythen_leg,die_area_um2,721304
mythen_leg,excepted_endpoints,4
mythen_leg,exceptions,6
mythen_leg,hold_slack_ns,0.031684
mythen_leg,max_delays_ns,2.91
mythen_leg,period_ns,7.27
mythen_leg,power_mw,21.105
mythen_leg,setup_slack_ns,0.282645
mythen_leg,synth_cells,19104
mythen_leg,timed_endpoints,7983
mythen_leg,wire_length_um,962986
