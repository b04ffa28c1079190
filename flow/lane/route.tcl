source $::env(FLOW_DIR)/lane/corners.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/rc.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]

# GLOBAL ROUTE
# Metal2 is kept light because pin access crowds it, which speeds up the
# detailed route.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $::env(OUT_CONGESTION)

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement

# DETAILED ROUTE
detailed_route -output_drc $::env(OUT_DRC) -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas

# FILL
# Plain fill only, since the kit's decap cells break Metal1 spacing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
source $::env(FLOW_DIR)/checks.tcl

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)

# ROUTED TIMING
# Extraction drops the router's patches, so it follows the writes.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)
source $::env(FLOW_DIR)/lane/report.tcl
