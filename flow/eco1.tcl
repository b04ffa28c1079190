source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/nets.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/rc.tcl
set_dont_use $::env(DONT_USE)
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PATCH)

# RELEASED DESIGN
# Fill cells are taken out for the new cells and put back where they still
# fit, under their old names. Every other cell of the release stays put.
set fillers {}
set released_insts {}
set released [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  } else {
    lappend released_insts $inst
    dict set released [$inst getName] 1
  }
}
set released_nets [$block getNets]
set released_net_names [dict create]
foreach net $released_nets {
  dict set released_net_names [$net getName] 1
}
remove_fillers
global_route -start_incremental

# PATCH
# The database keeps the brackets of bus bits in names escaped, as the
# released registers and nets have them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc new_net {name} {
  global block touched
  set net_name [expr {[string match {_*_} $name] ? "eco1_net$name" : [db_name $name]}]
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  dict set touched [$net getName] 1
  return $net
}

proc net_of_reference {reference} {
  global block touched
  switch -- [lindex $reference 0] {
    new {
      return [new_net [lindex $reference 1]]
    }
    pin {
      set inst [$block findInst [lindex $reference 1]]
      if {$inst == "NULL"} {
        error "eco: [lindex $reference 1] is not in the released chip"
      }
      set net [[$inst findITerm [lindex $reference 2]] getNet]
      if {$net == "NULL"} {
        error "eco: [lindex $reference 1]/[lindex $reference 2] drives no net"
      }
      dict set touched [$net getName] 1
      return $net
    }
    default {
      error "eco: reference $reference is not handled"
    }
  }
}

proc cell_name {name} {
  return [expr {[string match {_*_} $name] ? "eco1_cell$name" : [db_name $name]}]
}

set touched [dict create]
set added {}
foreach cell $patch_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [cell_name $name]]
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect [net_of_reference [lrange $pin 1 end]]
  }
  lappend added $inst
}

# New flops come in as scan flops, like every flop of the release. Clock,
# reset and scan enable are taken from the nearest released flop on the same
# net of the synthesized netlist, once the flop has its first place.
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set new_flops {}
foreach register $patch_registers {
  lassign $register name master pins
  if {$master != "sg13g2_dfrbpq_1"} {
    error "eco: $name is a $master, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block $scan_master [db_name $name]]
  foreach pin $pins {
    if {[lindex $pin 1] != "sibling"} {
      [$inst findITerm [lindex $pin 0]] connect [net_of_reference [lrange $pin 1 end]]
    }
  }
  lappend added $inst
  lappend new_flops [list $inst $pins]
}

# CHANGED REGISTERS
set old_d_nets {}
foreach entry $patch_d {
  lassign $entry name
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "eco: register $name not found"
  }
  set d [$inst findITerm D]
  if {[lsearch -exact $patch_changed $name] >= 0} {
    lappend old_d_nets [$d getNet]
    $d disconnect
  }
  if {[$d getNet] == "NULL"} {
    $d connect [net_of_reference [lrange $entry 1 end]]
  }
}

# DEAD LOGIC
# The old load logic of the changed registers is swept back to the first
# cell that still drives something else.
set removed {}
set destroyed [dict create]
set work $old_d_nets
while {[llength $work] > 0} {
  set work [lassign $work net]
  if {[dict exists $destroyed $net]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isOutputSignal] || [$master isBlock] || [$master getType] != "CORE" ||
        [string match sg13g2_sdf* [$master getName]] || [string match sg13g2_df* [$master getName]]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] != "NULL"} {
        dict set touched [[$input getNet] getName] 1
        lappend work [$input getNet]
      }
    }
    lappend removed [$inst getName]
    dict unset released [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  dict set destroyed $net 1
  odb::dbNet_destroy $net
}
puts "eco: [llength $added] cells added, [llength $removed] removed: [join $removed { }]"
set released_insts [lmap name [dict keys $released] {$block findInst $name}]

# FIRST PLACES
# Each new cell starts at the mean of the placed pins on its nets, from the
# cone's inputs towards the registers, and the pass is repeated once all
# have a place.
proc pin_mean {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst == $inst || ![$other_inst isPlaced]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach pass {1 2 3} {
  foreach inst $added {
    set place [pin_mean $inst]
    if {$place != {}} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# CLOCK, RESET AND SCAN ENABLE
# Each pin takes the net of the nearest released flop that shares it in the
# synthesized netlist and whose net has room under the fanout limit of 8, so
# that the clock, reset and scan-enable trees keep their buffers.
proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc nearest_with_room {inst pin siblings} {
  global block
  set best NULL
  foreach sibling $siblings {
    set other [$block findInst [lindex $sibling 0]]
    if {$other == "NULL" || [fanout [[$other findITerm $pin] getNet]] >= 8} {
      continue
    }
    if {$best == "NULL" || [distance $inst $other] < [distance $inst $best]} {
      set best $other
    }
  }
  if {$best == "NULL"} {
    error "eco: no released flop with room shares $pin of [$inst getName]"
  }
  return $best
}

foreach flop $new_flops {
  lassign $flop inst pins
  foreach pin $pins {
    if {[lindex $pin 1] != "sibling"} {
      continue
    }
    set best [nearest_with_room $inst [lindex $pin 0] [lindex $pin 2]]
    set net [[$best findITerm [lindex $pin 0]] getNet]
    [$inst findITerm [lindex $pin 0]] connect $net
    dict set touched [$net getName] 1
    if {[lindex $pin 0] == "CLK"} {
      set clock_siblings [lindex $pin 2]
    }
  }
  set best [nearest_with_room $inst SCE $clock_siblings]
  set enable [[$best findITerm SCE] getNet]
  [$inst findITerm SCE] connect $enable
  dict set touched [$enable getName] 1
}

# SCAN CHAIN
# The new flops go into the chain in front of the nearest released flop of
# the same clock, so that no lockup latch is needed. The chain is found by
# following the scan data from that flop to its pad.
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  set depth 0
  while {[llength $nets] > 0 && $depth < 8} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin == "SCD"} {
          lappend found [list scan $inst]
        } elseif {[string match sg13g2_dllrq* $master] && $pin == "D"} {
          lappend found [list latch $inst]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend next [[$inst getFirstOutput] getNet]
        } elseif {$pin == "c2p" && [string match u_pad_hout_data* [$inst getName]]} {
          lappend found [list pad $inst]
        }
      }
    }
    set nets $next
    incr depth
  }
  return $found
}

proc chain_end {flop} {
  set visited 0
  set net [[$flop findITerm Q] getNet]
  while {$visited < 5000} {
    set steps [scan_successors $net]
    set flops [lsearch -all -inline -index 0 $steps scan]
    set latches [lsearch -all -inline -index 0 $steps latch]
    if {[llength $flops] + [llength $latches] == 0} {
      break
    }
    set step [lindex [concat $flops $latches] 0]
    set net [[[lindex $step 1] findITerm Q] getNet]
    incr visited
  }
  # The last flop reaches its pad through the test-mode select.
  set nets [list $net]
  for {set depth 0} {$depth < 6} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] == "c2p" && [string match u_pad_hout_data* [$inst getName]]} {
          return "[$inst getName]/c2p"
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_*df* [$master getName]]} {
          continue
        }
        set output [$inst getFirstOutput]
        if {$output != "NULL" && [$output getNet] != "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  error "eco: the chain through [$flop getName] reaches no host-out pad"
}

set sum_x 0
set sum_y 0
foreach flop $new_flops {
  lassign [[lindex $flop 0] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set center [odb::dbInst_create $block [$db findMaster sg13g2_fill_1] eco1_center]
$center setLocation [expr {$sum_x / [llength $new_flops]}] [expr {$sum_y / [llength $new_flops]}]
set insertion NULL
foreach sibling $clock_siblings {
  set inst [$block findInst [lindex $sibling 0]]
  if {$inst == "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {$insertion == "NULL" || [distance $center $inst] < [distance $center $insertion]} {
    set insertion $inst
  }
}
odb::dbInst_destroy $center
if {$insertion == "NULL"} {
  error "eco: no released scan flop shares the clock of the new flops"
}
set end_pin [chain_end $insertion]

# The flops are walked from the insertion point outwards, nearest first.
set walk {}
set left [lmap flop $new_flops {lindex $flop 0}]
set here $insertion
while {[llength $left] > 0} {
  set best [lindex $left 0]
  foreach inst $left {
    if {[distance $here $inst] < [distance $here $best]} {
      set best $inst
    }
  }
  lappend walk $best
  set left [lsearch -all -inline -not -exact $left $best]
  set here $best
}
set walk [lreverse $walk]
set scan_data [$insertion findITerm SCD]
set previous [$scan_data getNet]
dict set touched [$previous getName] 1
$scan_data disconnect
foreach inst $walk {
  [$inst findITerm SCD] connect $previous
  set previous [[$inst findITerm Q] getNet]
}
$scan_data connect $previous
puts "eco: [llength $walk] flops join the chain to $end_pin in front of [$insertion getName]"

set record [open $::env(IN_CHAINS)]
set chains [split [string trim [read $record]] "\n"]
close $record
set record [open $::env(OUT_CHAINS) w]
set joined 0
foreach chain $chains {
  lassign $chain feed end count
  if {$end == $end_pin} {
    incr count [llength $walk]
    incr joined
  }
  if {$count > 1200} {
    error "eco: the chain to $end holds $count flops"
  }
  puts $record "$feed $end $count"
}
close $record
if {$joined != 1} {
  error "eco: $end_pin ends $joined chains of the release"
}

# LEGAL PLACES
# Released cells are locked, so that only the new cells and the repair's
# buffers move.
global_connect
foreach inst $released_insts {
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement

# REPAIR
# Only the patch's nets and cells may be changed, so the released ones are
# kept from the repairs.
foreach inst $released_insts {
  $inst setDoNotTouch 1
}
set kept_nets {}
foreach net [$block getNets] {
  if {[dict exists $released_net_names [$net getName]] && ![dict exists $touched [$net getName]] &&
      [$net getSigType] ni {POWER GROUND}} {
    lappend kept_nets $net
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
set_opt_config {*}$::env(REPAIR_CONFIG)
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
foreach net $kept_nets {
  $net setDoNotTouch 0
}
foreach inst $released_insts {
  $inst setDoNotTouch 0
}
foreach inst $released_insts {
  if {[$inst getPlacementStatus] == "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ROUTE
# Nets that gained or lost pins lose their wires and are routed again.
set rerouted 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || ![dict exists $released_net_names [$net getName]]} {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DRC) -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas

# FILL
# The old fill cells go back where they fit, and new ones close the rest.
set new_boxes [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set kept 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set master [$db findMaster $master]
  set width [$master getWidth]
  set clash 0
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set clash 1
        break
      }
    }
  }
  if {!$clash} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  }
}
puts "eco: [llength $fillers] fill cells, $kept put back"
filler_placement -prefix ECO1_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# PATCH RECORD
set record [open $::env(OUT_CELLS) w]
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    puts $record "[$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
}
close $record
puts "eco: removed [llength $removed] cells: [join $removed { }]"

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
set physical [lsort -unique [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  expr {[$master getType] in {COVER PAD_SPACER} ? [$master getName] : [continue]}
}]]
write_verilog -remove_cells $physical $::env(OUT_NETLIST)

# ROUTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)
report_checks -path_delay max -group_path_count 3 -format end -corner slow
report_checks -path_delay min -group_path_count 3 -format end -corner fast
set patch_ends [lmap name [concat $patch_changed [lmap register $patch_registers {lindex $register 0}]] {
  get_pins [string map {[ \\[ ] \\]} $name]/D
}]
report_checks -path_delay max -to $patch_ends -group_path_count 5 -corner slow
report_checks -path_delay min -to $patch_ends -group_path_count 5 -corner fast
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
