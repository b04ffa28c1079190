source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/rc.tcl
estimate_parasitics -placement

write_timing_model -library_name cvl_lane_$::env(CORNER) -cell_name cvl_lane $::env(OUT_LIB)
