source $::env(FLOW_DIR)/top/corners.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/rc.tcl
source $::env(SDC_HELPER_DIR)/sdc.tcl
source $::env(FLOW_DIR)/nets.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# SRAM CLOCKS OFF THE TREE
# The SRAMs at the top are tapped by hand after the tree, so the builder must
# not balance them with the registers.
set srams {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set inst [$block findInst [get_full_name $cell]]
  set pin [$inst findITerm A_CLK]
  lappend srams [list $inst $pin [$pin getNet]]
  unset_dont_touch $cell
  $pin disconnect
}

# HOST-OUT LAUNCH FLOPS
# The forwarded clock reaches its pad with no tree, so the flops that launch the
# host-out data keep plain inverters from the divided clock. Balanced to the
# clk registers, they launched 2 ns late against the 2.10 ns window. The
# inverter is doubled to stay within the fanout limit of 8.
set launch_pins [lmap pin [get_pins -of_objects [get_cells u_host_tx.hout_*] -filter "lib_pin_name == CLK"] {
  [$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK
}]
set launch_net [[lindex $launch_pins 0] getNet]
set inverter [[lindex [lmap iterm [$launch_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
set twin [odb::dbInst_create $block [$inverter getMaster] hout_launch_clock_twin]
set twin_net [odb::dbNet_create $block hout_launch_clock_twin_out]
$twin_net setSigType CLOCK
[$twin findITerm A] connect [[$inverter findITerm A] getNet]
[$twin findITerm Y] connect $twin_net
foreach pin [lrange $launch_pins 0 [expr {[llength $launch_pins] / 2 - 1}]] {
  $pin disconnect
  $pin connect $twin_net
}
$twin setLocation {*}[$inverter getLocation]
$twin setPlacementStatus PLACED
global_connect
set_dont_touch [get_nets [list [$launch_net getName] [$twin_net getName]]]

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too. The lanes' views give
# their internal insertion delay, which the builder balances against.
clock_tree_synthesis -sink_clustering_size 8 {*}$::env(CTS_OPTIONS)
estimate_parasitics -placement

# SRAM TAPS
# Each SRAM clock pin is driven from a net of its own clock's tree about 0.5 ns
# ahead of the registers, which gives its read path that time and takes it off
# the hold buffers at its inputs. Only buffers below the pin's own net qualify,
# since a nearer tree of another clock, such as a gated one, would change what
# the SRAM does. The tap buffer stands beside the tree cell whose input it
# shares, so that the long wire to the SRAM stays off the tree.
set mean [mean_clock_arrival clk slow]
set target [expr {$mean - 0.5}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach sram $srams {
  lassign $sram inst pin root
  lassign [$inst getLocation] sram_x sram_y
  set tap ""
  set best 1e12
  foreach candidate [clock_tree_inputs $root] {
    set buffer [$candidate getInst]
    set arrival [get_property [get_pins [$buffer getName]/[[$candidate getMTerm] getName]] arrival_max_rise]
    if {$arrival > $target - 0.1 || $arrival < $target - 0.4} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $best} {
      set best $distance
      set tap $candidate
    }
  }
  if {$tap == ""} {
    error "no input of [$root getName]'s tree 0.5 ns ahead of the registers for [$inst getName]"
  }
  set name "sram_clock_tap_[llength [get_cells -quiet sram_clock_tap_*]]"
  set tap_buffer [odb::dbInst_create $block $buffer_master $name]
  set tap_net [odb::dbNet_create $block ${name}_out]
  $tap_net setSigType CLOCK
  [$tap_buffer findITerm A] connect [$tap getNet]
  [$tap_buffer findITerm X] connect $tap_net
  $pin connect $tap_net
  $tap_buffer setLocation {*}[[$tap getInst] getLocation]
  $tap_buffer setPlacementStatus PLACED
  if {[$root getITermCount] == 0 && [$root getBTermCount] == 0} {
    odb::dbNet_destroy $root
  }
  set_dont_touch [get_cells $name]
  set_dont_touch [get_cells [$inst getName]]
}
global_connect
estimate_parasitics -placement
foreach sram $srams {
  set name [[lindex $sram 0] getName]
  puts [format "sram clock: %s at %.2f ns against the registers' mean %.2f ns" $name \
    [get_property [get_pins $name/A_CLK] arrival_max_rise] $mean]
}

# CONSTRAINTS ON THE TREE
# The constraints are read again for the new tree nets, which leaves the clocks
# ideal until they are propagated once more.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REPAIR
# The kit's 2.5 ns slew limit lets a weak gate drive a long operand wire with
# 2 ns edges, which cost the spine's operand paths over 1 ns at sign-off. The
# repairs hold every net to 1 ns.
set_max_transition 1.0 [current_design]
set_opt_config {*}$::env(REPAIR_CONFIG)
repair_design
repair_timing -setup -setup_margin 0.1

# Delay cells are freed for hold repair, which would otherwise string buffers
# at the SRAM inputs. A margin of 0.1 ns at both corners keeps hold into the
# kit's SRAMs after extraction.
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# CLOCK TREE TIMING
report_clock_skew
report_checks -path_delay max -group_path_count 3 -format end -corner slow
report_checks -path_delay min -group_path_count 3 -format end -corner fast
report_checks -path_delay max -corner slow
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
