name,figure,value
cvl_lane,cell_area_um2,96272.1
cvl_lane,core_area_um2,119533
cvl_lane,die_area_um2,287337
cvl_lane,excepted_endpoints,2
cvl_lane,exceptions,5
cvl_lane,hold_slack_ns,0.098932
cvl_lane,max_delays_ns,8.68
cvl_lane,period_ns,8.68
cvl_lane,power_mw,5.25766
cvl_lane,setup_slack_ns,1.14782
cvl_lane,synth_cells,3555
cvl_lane,timed_endpoints,9864
cvl_lane,wire_length_um,222367
turkana_cvl,bench_bist_cycles,5152
turkana_cvl,bench_fit_cycles,15446
turkana_cvl,bench_instant_cycles,524
turkana_cvl,cell_area_um2,716764
turkana_cvl,core_area_um2,3.66214e+06
turkana_cvl,die_area_um2,7.05529e+06
turkana_cvl,excepted_endpoints,7318
turkana_cvl,exceptions,15
turkana_cvl,hold_slack_ns,0.073472
turkana_cvl,max_delays_ns,8.68
turkana_cvl,multicycles,3
turkana_cvl,period_ns,8.68
turkana_cvl,power_mw,41.4519
turkana_cvl,setup_slack_ns,0.55218
turkana_cvl,synth_cells,31049
turkana_cvl,timed_endpoints,52792
turkana_cvl,wire_length_um,2.98013e+06
turkana_cvl_eco1,bench_bist_cycles,5152
turkana_cvl_eco1,bench_fit_cycles,15446
turkana_cvl_eco1,bench_instant_cycles,524
turkana_cvl_eco1,cell_area_um2,717967
turkana_cvl_eco1,core_area_um2,3.66214e+06
turkana_cvl_eco1,die_area_um2,7.05529e+06
turkana_cvl_eco1,excepted_endpoints,7338
turkana_cvl_eco1,exceptions,15
turkana_cvl_eco1,hold_slack_ns,0.072898
turkana_cvl_eco1,max_delays_ns,8.68
turkana_cvl_eco1,multicycles,3
turkana_cvl_eco1,period_ns,8.68
turkana_cvl_eco1,power_mw,41.5201
turkana_cvl_eco1,setup_slack_ns,0.550706
turkana_cvl_eco1,synth_cells,31042
turkana_cvl_eco1,timed_endpoints,52892
turkana_cvl_eco1,wire_length_um,2.98786e+06
