source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design cvl_lane
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/rc.tcl

# OUTLINE
# The bank is a strip across the top of the lane, with its pin edge facing the
# logic rows below it.
initialize_floorplan -site CoreSite \
  -die_area {0 0 800.16 359.1} \
  -core_area {4.8 3.78 795.36 355.32}
source $::env(FLOW_DIR)/tracks.tcl

# BANK
set bank [lindex [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] 0]
place_macro -macro_name [get_full_name $bank] -location {7.68 162.54} -orientation R0 -exact
set_dont_touch $bank

# PINS
# Signal pins face the spine on the west edge, beside the logic rows only, since
# the bank blocks Metal1 to Metal4 above them.
place_pins -hor_layers Metal3 -ver_layers Metal2 \
  -exclude top:* -exclude bottom:* -exclude right:* -exclude left:150-359

source $::env(FLOW_DIR)/figures.tcl

# ROWS AND SCAN
# The kit needs no tap cells. Rows are cut round the macros for the keep-out.
cut_rows -halo_width_x 6 -halo_width_y 6
source $::env(FLOW_DIR)/scan_swap.tcl

# POWER GRID
source $::env(FLOW_DIR)/lane/pdn.tcl

report_design_area
write_db $::env(OUT_DB)
