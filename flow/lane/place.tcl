source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/rc.tcl

# GLOBAL PLACEMENT
set_dont_use $::env(DONT_USE)
remove_buffers
global_placement -density 0.8 -pad_left 1 -pad_right 1
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/spares.tcl
global_connect

# DESIGN RULES AND SETUP
estimate_parasitics -placement
repair_design
repair_timing -setup
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/checks.tcl

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
