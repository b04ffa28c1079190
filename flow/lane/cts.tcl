source $::env(FLOW_DIR)/lane/corners.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/nets.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# PORT BUFFERS
# Each switching port gets a buffer of its own, so that the top drives and
# loads one small known cell and no lane flop sees the top's wire.
buffer_ports

# BANK CLOCK OFF THE TREE
# The bank is tapped by hand below, so the tree builder must not balance it
# with the registers.
set bank [lindex [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] 0]
set bank_clock [[$block findInst [get_full_name $bank]] findITerm A_CLK]
set root [$bank_clock getNet]
unset_dont_touch $bank
$bank_clock disconnect

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so no leaf cluster takes
# more than eight sinks.
clock_tree_synthesis -sink_clustering_size 8 {*}$::env(CTS_OPTIONS)
estimate_parasitics -placement

# BANK TAP
# The bank's clock pin is driven from a net of its own clock's tree about 0.5 ns
# ahead of the registers. This takes about half of the bank's input hold (up to
# 1.4 ns at the slow corner) off the hold buffers at its inputs, and gives the
# read path the same time. Only buffers below the pin's own net qualify, since
# the tree of a gated clock nearby would change what the bank does. The tap
# buffer stands beside the tree cell whose input it shares, so that the long
# wire to the bank stays off the tree.
set ::clock_tree_built 1
set target [expr {[mean_clock_arrival clk slow] - 0.5}]
lassign [$bank_clock getAvgXY] found pin_x pin_y
set tap ""
set best_distance 1e12
foreach candidate [clock_tree_inputs $root] {
  set inst [$candidate getInst]
  set arrival [get_property [get_pins [$inst getName]/[[$candidate getMTerm] getName]] arrival_max_rise]
  if {$arrival > $target - 0.1 || $arrival < $target - 0.4} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set tap $candidate
  }
}
if {$tap == ""} {
  error "no input of [$root getName]'s tree ahead of the registers by 0.5 ns for the bank"
}
set tap_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] bank_clock_tap]
set tap_net [odb::dbNet_create $block bank_clock_tap_out]
$tap_net setSigType CLOCK
[$tap_buffer findITerm A] connect [$tap getNet]
[$tap_buffer findITerm X] connect $tap_net
$bank_clock connect $tap_net
set_dont_touch $bank
$tap_buffer setLocation {*}[[$tap getInst] getLocation]
$tap_buffer setPlacementStatus PLACED
global_connect
if {[$root getITermCount] == 0 && [$root getBTermCount] == 0} {
  odb::dbNet_destroy $root
}
set_dont_touch [get_cells bank_clock_tap]
estimate_parasitics -placement
puts "bank clock: tapped beside [[$tap getInst] getName] at [get_property [get_pins [[$tap getInst] getName]/A] arrival_max_rise], arrival [get_property [get_pins [get_full_name $bank]/A_CLK] arrival_max_rise] against the registers' mean [expr {$target + 0.5}]"

# BUDGETS ON THE TREE
# The port budgets count from the mean clock arrival once a tree exists, so the
# constraints are read again before any repair.
read_sdc $::env(SDC)

# REPAIR
repair_design
repair_timing -setup

# Delay cells are freed for hold repair, which would otherwise string buffers
# at the bank inputs.
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
# Hold is padded by 0.1 ns at both corners, since a smaller margin at the
# kit's memory inputs was seen to vanish after extraction.
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
source $::env(FLOW_DIR)/lane/report.tcl
source $::env(FLOW_DIR)/checks.tcl

write_db $::env(OUT_DB)
