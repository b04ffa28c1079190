source $::env(FLOW_DIR)/top/corners.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/rc.tcl

# The SRAM inputs keep the extra hold margin of the clock tree step.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "name == A_CLK || name == A_BIST_CLK"]
set_clock_uncertainty -hold 0.1 $sram_clock_pins

set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
set block [ord::get_db_block]

# LANE ANTENNAS
# The lane's abstract carries no antenna values, so the checker cannot see a
# long top wire at a lane input or behind a lane output. A diode goes beside
# every lane input pin and beside every gate that a lane drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach lane [get_cells -filter "ref_name == cvl_lane"] {
  set inst [$block findInst [get_full_name $lane]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } else {
      set targets [lmap sink [$net getITerms] {
        expr {[$sink isInputSignal] && [$sink getInst] != $inst ? $sink : [continue]}
      }]
    }
    foreach target $targets {
      set diode [odb::dbInst_create $block $diode_master "lane_antenna_$diodes"]
      [$diode findITerm A] connect $net
      lassign [$target getAvgXY] found x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
puts "lane antennas: $diodes diodes"
global_connect
detailed_placement
check_placement

# GLOBAL ROUTE
# Metal2 is kept light because pin access crowds it, which speeds up the
# detailed route. Metal5 also carries the grid straps over the rows.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $::env(OUT_CONGESTION)

# REPAIR ON GLOBAL ROUTES
# A margin of 5% on slew and load keeps nets that end just inside a limit
# from crossing it after extraction.
estimate_parasitics -global_routing
set_max_transition 1.0 [current_design]
set_opt_config {*}$::env(REPAIR_CONFIG)
repair_design -slew_margin 5 -cap_margin 5
# The long operand wires from the spine to the lanes lost up to 0.09 ns
# between the global routes and the extraction, so repair aims that far
# beyond zero.
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -start_incremental
global_route -end_incremental
report_worst_slack -max
report_worst_slack -min
report_tns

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

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
set physical [lsort -unique [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  expr {[$master getType] in {COVER PAD_SPACER} ? [$master getName] : [continue]}
}]]
write_verilog -remove_cells $physical $::env(OUT_NETLIST)

# ROUTED TIMING
# Extraction drops the router's patches, so it follows the writes. The timer
# takes the extraction from the SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)
report_checks -path_delay max -group_path_count 3 -format end -corner slow
report_checks -path_delay min -group_path_count 3 -format end -corner fast
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
