source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/rc.tcl

# GLOBAL PLACEMENT
set_dont_use $::env(DONT_USE)
remove_buffers
global_placement -density 0.7 -pad_left 1 -pad_right 1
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
# Bond pads, corners and I/O fillers have no logic and stay out of the netlist.
set physical [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {COVER PAD_SPACER}} {
    $master getName
  } else {
    continue
  }
}]]
write_verilog -remove_cells $physical $::env(OUT_NETLIST)
