name,figure,value
cvl_lane,bench_bist_cycles,0
cvl_lane,bench_fit_cycles,15446
cvl_lane,bench_instant_cycles,523
cvl_lane,cell_area_um2,93926
cvl_lane,core_area_um2,119533
cvl_lane,die_area_um2,287337
cvl_lane,excepted_endpoints,2
cvl_lane,exceptions,5
cvl_lane,hold_slack_ns,0.107389
cvl_lane,max_delays_ns,8.68
cvl_lane,period_ns,8.68
cvl_lane,power_mw,5.32513
cvl_lane,setup_slack_ns,0.915075
cvl_lane,synth_cells,3555
cvl_lane,timed_endpoints,9864
cvl_lane,wire_length_um,218898
