source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set faults 0

proc fault {text} {
  global faults
  puts "FAIL: $text"
  incr faults
}

# Worst path end of a search, or nothing.
proc worst_end {args} {
  set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
  return [lindex $ends 0]
}

proc describe {end} {
  if {$end == ""} {
    return "no path"
  }
  format "%.3f ns, %s to %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

puts "flat timing of $level, mode $mode, corner $corner"
puts "lanes: [lmap lane $lanes {get_full_name $lane}]"

# ANNOTATION
# A lane read to the wrong path, or an extraction of another layout, leaves
# nets without parasitics, which time as ideal wires.
# A spare cell's output has no net, so it counts as unannotated and is passed
# over, by name and only without a net. So is a spare tie cell whose net lost
# every load to a metal-only change, and with it its wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set partial 0
set open_spares 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> pin_name] && $section != ""} {
    set pin [get_pins -quiet $pin_name]
    if {$section == "unannotated" && $pin != "" && (
        ([regexp {(^|/)spare_\d+_\d+/[^/]+$} $pin_name] && [get_nets -quiet -of_objects $pin] == "") ||
        ([regexp {(^|/)spare_\d+_tie_\d+/[^/]+$} $pin_name] &&
         [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]] == 0))} {
      incr open_spares
    } else {
      incr $section
      if {[set $section] <= 10} {
        puts "$section driver: $pin_name"
      }
    }
  }
}
puts "annotation: $unannotated unannotated and $partial partially annotated drivers, $open_spares open spare outputs passed over"
if {$unannotated > 0 || $partial > 0} {
  fault "$unannotated unannotated and $partial partially annotated drivers"
}

# WORST SLACK
foreach {check side} {setup max hold min} {
  set worst [worst_end -path_delay $side]
  set violated [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  set total 0.0
  foreach end $violated {
    set total [expr {$total + [get_property $end slack]}]
  }
  puts [format "%s: worst slack %s; total negative slack %.3f ns over %d endpoints" \
    $check [describe $worst] $total [llength $violated]]
  if {[llength $violated] > 0} {
    fault "$check violated at [llength $violated] endpoints"
  }
}

# ACROSS THE LANE BOUNDARY
# Paths into a lane pass one of its input pins, paths out of it one of its
# outputs. The clock pin is left out, because a lane's Liberty view launches
# its outputs through it.
puts ""
foreach lane $lanes {
  set name [get_full_name $lane]
  set inputs [lmap pin [get_pins -of_objects $lane -filter "direction == input"] {
    expr {[llength [get_property $pin clocks]] == 0 ? $pin : [continue]}
  }]
  set outputs [get_pins -of_objects $lane -filter "direction == output"]
  set registers [lsearch -all -inline -glob [lmap cell [all_registers] {get_full_name $cell}] $name/*]
  foreach {check side} {setup max hold min} {
    puts "$name $check into:   [describe [worst_end -path_delay $side -through $inputs]]"
    puts "$name $check out of: [describe [worst_end -path_delay $side -through $outputs]]"
    if {[llength $registers] > 0} {
      puts "$name $check inside: [describe [worst_end -path_delay $side -from $registers -to $registers]]"
    }
  }
}

# UNCONSTRAINED ENDPOINTS
# Two kinds are expected: an output port that a clock is defined on, and an
# asynchronous input's first register, bounded by set_max_delay with hold cut.
puts ""
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
set endpoints [lmap line [split $unconstrained \n] {
  expr {[string match "  *" $line] ? [string trim $line] : [continue]}
}]
puts "unconstrained endpoints: [llength $endpoints]"
foreach endpoint $endpoints {
  set port [get_ports -quiet $endpoint]
  if {$port != "" && [get_clocks -quiet $endpoint] != ""} {
    puts "  $endpoint: output port of clock $endpoint"
    continue
  }
  set bounded [worst_end -path_delay max -to [get_pins -quiet $endpoint]]
  if {$bounded != "" && [get_property $bounded slack] < 1e10} {
    puts "  $endpoint: bounded in setup only, [describe $bounded]"
    continue
  }
  fault "unconstrained endpoint $endpoint"
}

# PATHS
puts ""
report_checks -path_delay max -group_path_count 10 -format end -sort_by_slack -digits 3
report_checks -path_delay min -group_path_count 10 -format end -sort_by_slack -digits 3
report_checks -path_delay max -sort_by_slack -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -sort_by_slack -digits 3 -fields {slew cap fanout}
report_tns -digits 3

if {$faults > 0} {
  puts "flat timing $mode $corner: $faults faults"
  exit 1
}
puts "flat timing $mode $corner: passed"
