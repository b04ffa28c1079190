source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IN_SPEF)
report_worst_slack -max
report_worst_slack -min

set cell [[ord::get_db_block] getName]
write_timing_model -library_name ${cell}_$::env(CORNER) -cell_name $cell $::env(OUT_LIB)
