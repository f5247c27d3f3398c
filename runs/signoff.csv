name,figure,value
mythen_leg,bench_cycles_per_sample,16
mythen_leg,bench_latency_cycles,29
mythen_leg,bench_workload_end_ns,446916
mythen_leg,bench_workload_start_ns,372223
mythen_leg,cell_area_um2,314483
mythen_leg,core_area_um2,721304
mythen_leg,die_area_um2,721304
mythen_leg,excepted_endpoints,2
mythen_leg,exceptions,6
mythen_leg,hold_slack_ns,0.029613
mythen_leg,max_delays_ns,2.91
mythen_leg,period_ns,7.27
mythen_leg,power_mw,21.1803
mythen_leg,setup_slack_ns,0.280786
mythen_leg,synth_cells,19104
mythen_leg,timed_endpoints,7982
mythen_leg,wire_length_um,956003
