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
