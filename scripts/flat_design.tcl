source $::env(FLOW_DIR)/libraries.tcl

# NETLISTS
# The chip links through the routed lane netlist, so every lane register is
# timed in place. With LANE_VIEW set the lane is its Liberty view instead,
# which is how sign-off times the chip.
set level $::env(LEVEL)
if {$level == "cvl_lane"} {
  read_verilog $::env(LANE_NETLIST)
  link_design cvl_lane
} elseif {[info exists ::env(LANE_VIEW)] && $::env(LANE_VIEW) != ""} {
  read_liberty $::env(LANE_VIEW)
  read_verilog $::env(TOP_NETLIST)
  link_design turkana_cvl
} else {
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(LANE_NETLIST)
  link_design -hier turkana_cvl
}

# PARASITICS
# Each lane reads the one lane extraction under its own instance path. The
# hierarchical link gives every lane but the first a module of its own
# (cvl_lane_u_lane1), so the lanes are found by the prefix of that name.
set lanes [get_cells -quiet -filter "ref_name =~ cvl_lane*"]
if {$level == "cvl_lane"} {
  read_spef $::env(LANE_SPEF)
} else {
  read_spef $::env(TOP_SPEF)
  if {![info exists ::env(LANE_VIEW)] || $::env(LANE_VIEW) == ""} {
    foreach lane $lanes {
      read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
    }
  }
}

# CONSTRAINTS
# The SDC takes the built tree's latencies instead of its stand-in source
# latency for the forwarded host-out clock.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
