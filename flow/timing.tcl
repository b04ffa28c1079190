source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/rc.tcl

# The placed design is timed with ideal clocks and placement parasitics, which
# stand in for the tree and routing until those stages exist.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
