source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design turkana_cvl
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/rc.tcl

source $::env(FLOW_DIR)/figures.tcl

# OUTLINE
# The outline is the released die's. It was sized from the leaf cells of both
# levels as synthesized and every SRAM at 56% flat utilization, with a height
# of 0.85 of its width, and each side keeps 370 um for seal ring, bond pad, I/O
# cell, core ring and channel. The flat utilization of this netlist is only
# reported.
set lane_figures [open $::env(LANE_FIGURES)]
set lane_text [read $lane_figures]
close $lane_figures
regexp {cell_area_um2 (\S+)} $lane_text -> lane_cells
regexp {macro_area_um2 (\S+)} $lane_text -> lane_bank
set lane_count [llength [get_cells -filter "ref_name == cvl_lane"]]
set sram_area 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  set sram_area [expr {$sram_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set flat_area [expr {$cell_area + $lane_count * ($lane_cells + $lane_bank) + $sram_area}]
set sites 4322
set rows 467
puts [format "core: %d sites by %d rows, %.1f%% flat utilization by %.0f um2 of cells and SRAM" \
  $sites $rows [expr {100.0 * $flat_area / ($sites * 0.48 * $rows * 3.78)}] $flat_area]
set core_left 370.08
set core_bottom 370.44
set core_right [expr {$core_left + $sites * 0.48}]
set core_top [expr {$core_bottom + $rows * 3.78}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_right + 370.56}] [expr {$core_top + 370.44}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(FLOW_DIR)/tracks.tcl

source $::env(FLOW_DIR)/top/pad_ring.tcl
source $::env(FLOW_DIR)/top/macros.tcl

# ROWS AND SCAN
# The kit needs no tap cells. Rows are cut round the macros for the keep-out.
cut_rows -halo_width_x 10 -halo_width_y 10
source $::env(FLOW_DIR)/scan_swap.tcl

source $::env(FLOW_DIR)/top/pdn.tcl

report_design_area
write_db $::env(OUT_DB)
