source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/rc.tcl
estimate_parasitics -placement

# FORWARDED CLOCK LATENCY
# The divided clock is taken from the mux output, which both the hout_clk pad
# and the launch flops share, so that clk's unbuilt tree drops out. The stand-in
# for the tree is the largest difference between the clock's arrival at its
# port and at the flop that launches a host-out bit.
create_clock -name hout_div -period 34.72 [get_pins u_clk_rst.u_mux_hout_div.u_mux/X]
create_generated_clock -name hout_clk -master_clock hout_div -divide_by 1 \
    -source [get_pins u_clk_rst.u_mux_hout_div.u_mux/X] [get_ports hout_clk]
set_propagated_clock [all_clocks]

set worst 0
foreach port [get_ports {hout_valid hout_data[*]}] {
  set name [get_full_name $port]
  with_output_to_variable report {
    report_checks -to $port -path_delay max -format full_clock_expanded
  }
  set edge ""
  set launch ""
  set capture ""
  foreach line [split $report "\n"] {
    if {$edge eq "" && [regexp {^\s+\S+\s+(\S+)\s+clock hout_div} $line -> edge]} {
      continue
    }
    if {$launch eq "" && [regexp {^\s+\S+\s+(\S+) \^ \S+/CLK } $line -> time]} {
      set launch [expr {$time - $edge}]
    }
    regexp {^\s+(\S+)\s+\S+\s+clock network delay \(propagated\)} $line -> capture
  }
  if {$launch eq "" || $capture eq ""} {
    error "forwarded clock: no launch or capture clock found for $name"
  }
  set difference [expr {$capture - $launch}]
  puts [format "forwarded clock: %-13s port %.2f ns, launch flop %.2f ns, difference %.2f ns" $name $capture $launch $difference]
  set worst [expr {max($worst, $difference)}]
}
puts [format "forwarded clock: stand-in %.2f ns" $worst]
