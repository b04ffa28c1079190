source $::env(FLOW_DIR)/libraries.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set faults 0

proc fault {text} {
  global faults
  puts "FAIL: $text"
  incr faults
}

# LAYOUT AND PARASITICS
# The routed DEF holds the flat nets that the extraction names. The database
# keeps the router's hierarchy, whose nets the extraction does not reach.
read_def $::env(IN_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

# The extraction is read after the constraints, so that the 10 pF board load
# on every output reaches the reduced model of its net.
read_spef $::env(SPEF)

# The nets between a port, its bond pad and its pad cell join by abutment and
# carry no wire, so only they may lack parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp -all {Found \d+} $annotation] != 2} {
  fault "no annotation report"
}
set abutted 0
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name == "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength [get_ports -quiet $name]] == 1} {
    incr abutted
  } elseif {[llength $pin] == 1 && [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] == 1} {
    incr abutted
  } else {
    lappend missing $name
  }
}
puts "drivers without parasitics: $abutted on pad nets, [llength $missing] elsewhere"
foreach name [lrange $missing 0 9] {
  puts "  no parasitics: $name"
}
if {[llength $missing] > 0} {
  fault "[llength $missing] drivers without parasitics off the pad nets"
}

# INTERFACES
# Name, ports, direction and the modes that give them a budget. The
# asynchronous inputs have hold cut, so only their bound is timed.
set interfaces {
  front_end_a  {fea_frame fea_data[*]}                input  {func mbist}
  front_end_b  {feb_frame feb_data[*]}                input  {func mbist}
  host_in      {hin_valid hin_data[*]}                input  {func mbist}
  host_out     {hout_valid hout_data[*]}              output {func mbist}
  transmit     {tx_gate tr_switch status}             output {func mbist}
  asynchronous {rst_n sync}                           bound  {func mbist shift}
  tester_in    {scan_en fea_frame fea_data[*] feb_frame feb_data[*] hin_valid hin_data[*]} input {shift}
  tester_out   {hout_clk hout_valid hout_data[*] tx_gate tr_switch status} output {shift}
}

proc worst {args} {
  lindex [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0
}

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

# Lead is the time from the data settling at the pin to the capturing clock
# edge, and lag the time from the hold edge to the first change, both with the
# common clock path taken once. The timer gives the common path credit with
# the sign that it adds to the required time.
proc lead {end} {
  expr {[$end target_clk_arrival] + [$end crpr] - [$end data_arrival_time]}
}

proc lag {end} {
  expr {[$end data_arrival_time] - [$end target_clk_arrival] - [$end crpr]}
}

puts "pin timing of turkana_cvl, mode $mode, corner $corner"
puts [format "%-13s %-16s %-6s %8s %8s %8s %8s  %s" interface port clock setup hold lead lag endpoint]

# PORTS
set timed 0
foreach {interface patterns direction modes} $interfaces {
  if {$mode ni $modes} {
    continue
  }
  incr timed
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    fault "no port of $interface ($patterns)"
  }
  set worst_setup ""
  set worst_hold ""
  foreach port $ports {
    set name [get_full_name $port]
    if {$direction == "output"} {
      set setup_end [worst -path_delay max -to $port]
      set hold_end [worst -path_delay min -to $port]
    } else {
      set setup_end [worst -path_delay max -from $port]
      set hold_end [worst -path_delay min -from $port]
    }

    if {$setup_end == ""} {
      fault "$name has no timed path"
      continue
    }
    set setup [$setup_end slack]
    set clock -
    if {$direction == "output"} {
      set reference [$setup_end target_clk]
    } else {
      set reference [get_property $setup_end startpoint_clock]
    }
    if {$reference != "NULL" && $reference != ""} {
      set clock [get_name $reference]
    }
    set endpoint [get_full_name [get_property $setup_end endpoint]]
    if {$setup < 0} {
      fault "$name misses setup, slack [ns $setup] ns"
    }
    if {$worst_setup == "" || $setup < $worst_setup} {
      set worst_setup $setup
    }

    # Hold
    set hold ""
    if {$direction == "bound"} {
      if {$hold_end != ""} {
        fault "$name has a hold check, which its bound cuts"
      }
    } elseif {$hold_end == ""} {
      fault "$name has no hold check"
    } else {
      set hold [$hold_end slack]
      if {$hold < 0} {
        fault "$name misses hold, slack [ns $hold] ns"
      }
      if {$worst_hold == "" || $hold < $worst_hold} {
        set worst_hold $hold
      }
    }

    set columns [list [ns $setup] - - -]
    if {$hold != ""} {
      lset columns 1 [ns $hold]
    }
    if {$direction == "output"} {
      lset columns 2 [ns [lead $setup_end]]
      if {$hold_end != ""} {
        lset columns 3 [ns [lag $hold_end]]
      }
    }
    puts [format "%-13s %-16s %-6s %8s %8s %8s %8s  %s" $interface $name $clock {*}$columns $endpoint]
  }
  set summary [list - -]
  if {$worst_setup != ""} {
    lset summary 0 [ns $worst_setup]
  }
  if {$worst_hold != ""} {
    lset summary 1 [ns $worst_hold]
  }
  puts [format "worst %-13s setup %s hold %s" $interface {*}$summary]
}

if {$timed == 0} {
  fault "no interface has a budget in mode $mode"
}

# OUTPUT TRANSITIONS
# The board sees each output edge as slow as the pad drives its 10 pF.
foreach port [all_outputs] {
  puts [format "transition %-16s rise %.3f fall %.3f" [get_full_name $port] \
    [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
}

if {$faults > 0} {
  puts "PIN TIMING FAIL: $faults faults"
  exit 1
}
puts "PIN TIMING PASS"
