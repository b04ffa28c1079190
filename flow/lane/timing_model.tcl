source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/rc.tcl
read_spef $::env(IN_SPEF)
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name cvl_lane_$::env(CORNER) -cell_name cvl_lane $::env(OUT_LIB)
