name,figure,value
cvl_lane,cell_area_um2,96785.5
cvl_lane,core_area_um2,119533
cvl_lane,die_area_um2,287337
cvl_lane,excepted_endpoints,2
cvl_lane,exceptions,5
cvl_lane,hold_slack_ns,0.107308
cvl_lane,max_delays_ns,8.68
cvl_lane,period_ns,8.68
cvl_lane,power_mw,5.31537
cvl_lane,setup_slack_ns,1.42305
cvl_lane,synth_cells,3560
cvl_lane,timed_endpoints,9861
cvl_lane,wire_length_um,222337
turkana_cvl,bench_bist_cycles,5152
turkana_cvl,bench_fit_cycles,15446
turkana_cvl,bench_instant_cycles,524
turkana_cvl,cell_area_um2,732666
turkana_cvl,core_area_um2,3.66214e+06
turkana_cvl,die_area_um2,7.05529e+06
turkana_cvl,excepted_endpoints,7300
turkana_cvl,exceptions,15
turkana_cvl,hold_slack_ns,0.059019
turkana_cvl,max_delays_ns,8.68
turkana_cvl,multicycles,3
turkana_cvl,period_ns,8.68
turkana_cvl,power_mw,42.9946
turkana_cvl,setup_slack_ns,0.665388
turkana_cvl,synth_cells,31043
turkana_cvl,timed_endpoints,52942
turkana_cvl,wire_length_um,2.90148e+06
turkana_cvl_eco2,bench_bist_cycles,5152
turkana_cvl_eco2,bench_fit_cycles,15446
turkana_cvl_eco2,bench_instant_cycles,524
turkana_cvl_eco2,cell_area_um2,725368
turkana_cvl_eco2,core_area_um2,3.66214e+06
turkana_cvl_eco2,die_area_um2,7.05529e+06
turkana_cvl_eco2,excepted_endpoints,7366
turkana_cvl_eco2,exceptions,15
turkana_cvl_eco2,hold_slack_ns,0.074554
turkana_cvl_eco2,max_delays_ns,8.68
turkana_cvl_eco2,multicycles,3
turkana_cvl_eco2,period_ns,8.68
turkana_cvl_eco2,power_mw,42.0397
turkana_cvl_eco2,setup_slack_ns,0.662304
turkana_cvl_eco2,synth_cells,31105
turkana_cvl_eco2,timed_endpoints,52975
turkana_cvl_eco2,wire_length_um,2.96883e+06
