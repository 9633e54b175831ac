name,figure,value
porrima_svs,bench_inhibit_latency_cycles,8
porrima_svs,bench_map_updates_per_cycle,0.999
porrima_svs,cell_area_um2,354337
porrima_svs,core_area_um2,4.94137e+06
porrima_svs,die_area_um2,5.04084e+06
porrima_svs,excepted_endpoints,532
porrima_svs,exceptions,48
porrima_svs,hold_slack_ns,0.048959
porrima_svs,max_delays_ns,12.5
porrima_svs,period_ns,12.5
porrima_svs,power_mw,123.706
porrima_svs,setup_slack_ns,0.706947
porrima_svs,synth_cells,36415
porrima_svs,timed_endpoints,32407
porrima_svs,wire_length_um,2.03061e+06
porrima_svs_eco,bench_inhibit_latency_cycles,8
porrima_svs_eco,bench_map_updates_per_cycle,0.999
porrima_svs_eco,cell_area_um2,350096
porrima_svs_eco,core_area_um2,4.94137e+06
porrima_svs_eco,die_area_um2,5.04084e+06
porrima_svs_eco,excepted_endpoints,536
porrima_svs_eco,exceptions,48
porrima_svs_eco,hold_slack_ns,0.042097
porrima_svs_eco,max_delays_ns,12.5
porrima_svs_eco,period_ns,12.5
porrima_svs_eco,power_mw,121.367
porrima_svs_eco,setup_slack_ns,0.59679
porrima_svs_eco,synth_cells,36051
porrima_svs_eco,timed_endpoints,32236
porrima_svs_eco,wire_length_um,1.9578e+06
