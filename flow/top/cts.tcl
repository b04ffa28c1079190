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

# The lead is measured on the functional tree at the slow corner, without
# derates. With test_mode free, clk also reaches the front-end and host-in
# registers through the test muxes, about 2.8 ns late, which put the mean
# 0.26 ns after the functional one. Each SRAM is set 0.5 ns ahead of the earlier
# of that mean and the mean of the registers that talk to it, so that its lead
# holds against both.
set_case_analysis 0 [get_ports test_mode]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set mean [mean_clock_arrival clk slow]

proc mean_register_arrival {sram} {
  set data_pins [get_pins -of_objects $sram -filter "direction == input && name != A_CLK"]
  set registers [concat [get_fanin -to $data_pins -startpoints_only -only_cells] \
    [get_fanout -from [get_pins -of_objects $sram -filter "direction == output"] -endpoints_only -only_cells]]
  set sum 0.0
  set count 0
  foreach register [lsort -unique [lmap cell $registers {get_full_name $cell}]] {
    set clock_pin [get_pins -quiet $register/CLK]
    if {$clock_pin == "" || [llength [get_property $clock_pin clocks]] == 0} {
      continue
    }
    set sum [expr {$sum + [get_property $clock_pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# The tap's own delay and wire take 0.1 to 0.4 ns, so each SRAM is tried on the
# nearest inputs that arrive early enough, and the tap stays on the first one
# whose SRAM arrival lands within 30 ps of the target, or else the closest.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set taps {}
foreach sram $srams {
  lassign $sram inst pin root
  lassign [$inst getLocation] sram_x sram_y
  set sram_cell [get_cells [$inst getName]]
  set registers [mean_register_arrival $sram_cell]
  set target [expr {min($mean, $registers) - 0.5}]
  set candidates {}
  foreach candidate [clock_tree_inputs $root] {
    set buffer [$candidate getInst]
    set arrival [get_property [get_pins [$buffer getName]/[[$candidate getMTerm] getName]] arrival_max_rise]
    if {$arrival > $target - 0.05 || $arrival < $target - 0.6} {
      continue
    }

    # The tap is one more load on the net, which must stay within the fanout
    # limit of 8.
    set loads 0
    foreach iterm [[$candidate getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 8} {
      continue
    }
    lassign [$buffer getLocation] x y
    lappend candidates [list $candidate [expr {abs($x - $sram_x) + abs($y - $sram_y)}]]
  }
  if {[llength $candidates] == 0} {
    error "no input of [$root getName]'s tree 0.5 ns ahead of the registers for [$inst getName]"
  }
  set name "sram_clock_tap_[llength $taps]"
  set tap_buffer [odb::dbInst_create $block $buffer_master $name]
  set tap_net [odb::dbNet_create $block ${name}_out]
  $tap_net setSigType CLOCK
  [$tap_buffer findITerm X] connect $tap_net
  $pin connect $tap_net
  $tap_buffer setPlacementStatus PLACED
  set best ""
  set best_error 1e12
  foreach entry [lrange [lsort -real -index 1 $candidates] 0 11] {
    set candidate [lindex $entry 0]
    [$tap_buffer findITerm A] disconnect
    [$tap_buffer findITerm A] connect [$candidate getNet]
    $tap_buffer setLocation {*}[[$candidate getInst] getLocation]
    estimate_parasitics -placement
    set error [expr {abs([get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise] - $target)}]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
    if {$error < 0.03} {
      break
    }
  }
  [$tap_buffer findITerm A] disconnect
  [$tap_buffer findITerm A] connect [$best getNet]
  $tap_buffer setLocation {*}[[$best getInst] getLocation]
  if {[$root getITermCount] == 0 && [$root getBTermCount] == 0} {
    odb::dbNet_destroy $root
  }
  set_dont_touch [get_cells $name]
  set_dont_touch $sram_cell
  lappend taps [list [$inst getName] $target $registers]
}
global_connect
estimate_parasitics -placement
foreach tap $taps {
  lassign $tap name target registers
  puts [format "sram clock: %s at %.3f ns for a target of %.3f ns, against the mean %.3f ns and its registers' %.3f ns" \
    $name [get_property [get_pins $name/A_CLK] arrival_max_rise] $target $mean $registers]
}

# CONSTRAINTS ON THE TREE
# The constraints are read again for the new tree nets, which leaves the clocks
# ideal until they are propagated once more.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SRAM HOLD MARGIN
# Repair gives the SRAM inputs 0.05 ns more hold margin than other endpoints,
# through the uncertainty at their clock pins. Their hold times of 0.34 to
# 0.37 ns at the fast corner made them the chip's worst hold, and they lost up
# to 0.06 ns between the global routes and extraction.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "name == A_CLK || name == A_BIST_CLK"]
set_clock_uncertainty -hold 0.1 $sram_clock_pins

# REPAIR
# The kit's 2.5 ns slew limit lets a weak gate drive a long operand wire with
# 2 ns edges, which cost the spine's operand paths over 1 ns at sign-off. The
# repairs hold every net to 1 ns.
set_max_transition 1.0 [current_design]
set_opt_config {*}$::env(REPAIR_CONFIG)
repair_design
repair_timing -setup -setup_margin 0.1

# Delay cells are freed for hold repair, which would otherwise string buffers
# at the SRAM inputs. The margin is 0.1 ns at both corners.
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
