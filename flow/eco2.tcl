source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/nets.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/rc.tcl
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PATCH)

# Instance names in the database escape the brackets of bus bits.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst == "NULL"} {
    error "eco: $name is not in the released chip"
  }
  return $inst
}

proc inputs_on {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set released_nets [dict create]
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
}
global_route -start_incremental

# FREE SPARES
# A spare is free while its output has no net. Its inputs sit on tie nets.
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_\d+$} [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set output NULL
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] == "OUTPUT"} {
      set output [$inst findITerm [$mterm getName]]
    }
  }
  if {[$output getNet] == "NULL"} {
    dict lappend free $master $inst
  }
}
foreach master [lsort [dict keys $free]] {
  puts "eco: [llength [dict get $free $master]] free $master"
}

# CUT POINTS
set source_net [dict create]
set load_pin [dict create]
foreach cut $patch_cuts {
  lassign $cut port kind inst_name pin
  if {$kind == "source"} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net == "NULL"} {
      error "eco: $inst_name/$pin is on no net"
    }
    dict set source_net $port $net
  } elseif {$kind == "load"} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {[$iterm getNet] == "NULL"} {
      error "eco: $inst_name/$pin is on no net"
    }
    dict set load_pin $port $iterm
    dict set load_place $port [place_of [find_inst $inst_name]]
  }
}

# The loads leave their released nets first, so that no copy of a source
# found below lies behind them.
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] 1
}
dict for {port iterm} $load_pin {
  touch [$iterm getNet]
  $iterm disconnect
}

# SPARE CHOICE
# Each cell of the patch takes the nearest free spare of its type, in the
# order in which the cells come to know where their neighbours are. A cell's
# aim is the mean of the released pins and the chosen spares on its nets.
set plain_of_spare {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
set net_pins [dict create]
foreach cell $patch_cells {
  lassign $cell name master kind pins
  foreach pin $pins {
    if {[lindex $pin 1] in {new input output}} {
      dict lappend net_pins [lrange $pin 1 2] $name
    }
  }
}

proc known_places {cell_name pins} {
  global source_net load_pin net_pins chosen
  set places {}
  foreach pin $pins {
    set reference [lrange $pin 1 2]
    lassign $reference kind port
    if {$kind == "input"} {
      set net [dict get $source_net $port]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend places [place_of [$iterm getInst]]
        }
      }
    } elseif {$kind == "output"} {
      lappend places [dict get $::load_place $port]
    }
    if {$kind in {new input output}} {
      foreach other [dict get $net_pins $reference] {
        if {$other != $cell_name && [dict exists $chosen $other]} {
          lappend places [place_of [dict get $chosen $other]]
        }
      }
    }
  }
  return $places
}

# The flops and their fan-in cones choose first, since their paths from
# register to register are the longest of the patch; the read and status
# terms, which start at released registers, take what is left.
set drivers [dict create]
foreach cell $patch_cells {
  lassign $cell name master kind pins
  foreach pin $pins {
    if {[lindex $pin 0] in {Y X Q} && [lindex $pin 1] == "new"} {
      dict set drivers [lindex $pin 2] $name
    }
  }
}
set register_cone [dict create]
set work {}
foreach cell $patch_cells {
  if {[lindex $cell 2] == "flop"} {
    lappend work [lindex $cell 0]
  }
}
while {[llength $work] > 0} {
  set work [lassign $work name]
  if {[dict exists $register_cone $name]} {
    continue
  }
  dict set register_cone $name 1
  foreach cell $patch_cells {
    if {[lindex $cell 0] != $name} {
      continue
    }
    foreach pin [lindex $cell 3] {
      if {[lindex $pin 0] ni {Y X Q} && [lindex $pin 1] == "new" && [dict exists $drivers [lindex $pin 2]]} {
        set driver [dict get $drivers [lindex $pin 2]]
        if {[lindex [lsearch -inline -index 0 $patch_cells $driver] 2] != "flop"} {
          lappend work $driver
        }
      }
    }
  }
}
puts "eco: [dict size $register_cone] cells in the flops' cones choose first"

set chosen [dict create]
set groups [list [lmap cell $patch_cells {expr {[dict exists $register_cone [lindex $cell 0]] ? $cell : [continue]}}] \
  [lmap cell $patch_cells {expr {[dict exists $register_cone [lindex $cell 0]] ? [continue] : $cell}}]]
foreach left $groups {
  while {[llength $left] > 0} {
    set best_index -1
    set best_count -1
    set index 0
    foreach cell $left {
      set count [llength [known_places [lindex $cell 0] [lindex $cell 3]]]
      if {$count > $best_count} {
        set best_count $count
        set best_index $index
      }
      incr index
    }
    set cell [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
    lassign $cell name master kind pins
    set places [known_places $name $pins]
    if {[llength $places] == 0} {
      error "eco: $name has no placed neighbour"
    }
    set sum_x 0
    set sum_y 0
    foreach place $places {
      incr sum_x [lindex $place 0]
      incr sum_y [lindex $place 1]
    }
    set aim [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
    set type [expr {[dict exists $plain_of_spare $master] ? [dict get $plain_of_spare $master] : $master}]
    if {![dict exists $free $type] || [llength [dict get $free $type]] == 0} {
      error "eco: no free spare of type $type for $name"
    }
    set spare ""
    foreach candidate [dict get $free $type] {
      if {$spare == "" || [distance [place_of $candidate] $aim] < [distance [place_of $spare] $aim]} {
        set spare $candidate
      }
    }
    dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $spare]
    dict set chosen $name $spare
    dict set aims $name $aim
  }
}

# RECONNECTION
# A source net that already has the fanout limit of 8 inputs is reached
# through the nearest buffer of its own tree that has room.
proc buffer_of {iterm} {
  set inst [$iterm getInst]
  return [expr {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

proc equal_nets {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL" || ![buffer_of $driver]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets [list $net]
  set found {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    lappend found $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[buffer_of $iterm]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output != "NULL" && [$output getNet] != "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc net_with_room {net spare} {
  set best NULL
  foreach candidate [equal_nets $net] {
    if {[inputs_on $candidate] >= 8 || [$candidate getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver_place {}
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_place [place_of [$iterm getInst]]
      }
    }
    if {$driver_place == {}} {
      continue
    }
    set length [distance $driver_place [place_of $spare]]
    if {$best == "NULL" || $length < $best_length} {
      set best $candidate
      set best_length $length
    }
  }
  if {$best == "NULL"} {
    error "eco: no copy of [$net getName] has room for [$spare getName]"
  }
  return $best
}

set new_nets [dict create]
proc patch_net {reference spare} {
  global block new_nets source_net
  lassign $reference kind name
  if {$kind == "input"} {
    return [net_with_room [dict get $source_net $name] $spare]
  }
  if {![dict exists $new_nets $reference]} {
    set net_name [expr {$kind == "new" ? "eco2_[string trim $name _]" : "eco2_$name"}]
    set net_name [db_name [string map {"\[" _ "\]" ""} $net_name]]
    dict set new_nets $reference [odb::dbNet_create $block $net_name]
  }
  return [dict get $new_nets $reference]
}

set flops {}
set record [open $::env(OUT_USED) w]
foreach cell $patch_cells {
  lassign $cell name master kind pins
  set spare [dict get $chosen $name]
  $spare setDoNotTouch 0
  foreach pin $pins {
    lassign $pin pin_name reference_kind reference_name
    set iterm [$spare findITerm $pin_name]
    if {$reference_kind == "clock"} {
      continue
    }
    set old [$iterm getNet]
    if {$old != "NULL"} {
      touch $old
      $old setDoNotTouch 0
      $iterm disconnect
    }
    set net [patch_net [list $reference_kind $reference_name] $spare]
    $iterm connect $net
    touch $net
  }
  if {$kind == "flop"} {
    lappend flops $spare
  } else {
    $spare setDoNotTouch 1
  }
  lassign [place_of $spare] x y
  puts $record [format "%s %s %s %.2f %.2f %.1f" [$spare getName] [[$spare getMaster] getName] $name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [distance [place_of $spare] [dict get $aims $name]]]]
}
close $record

# The patch's outputs take over their released loads.
dict for {port iterm} $load_pin {
  set net [dict get $new_nets [list output $port]]
  $iterm connect $net
}
puts "eco: [dict size $chosen] spares used, [dict size $new_nets] new nets"

# REPAIR
# A new net with six loads or more gets a free spare buffer at the centre of
# its loads: an x1 spare gate would drive it over the islands' pitch, which
# cost the count's path 1 ns in the first layout.
set record [open $::env(OUT_USED) a]
set buffers 0
dict for {reference net} $new_nets {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] < 6} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [place_of [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set aim [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  set buffer ""
  foreach candidate [dict get $free sg13g2_buf_2] {
    if {$buffer == "" || [distance [place_of $candidate] $aim] < [distance [place_of $buffer] $aim]} {
      set buffer $candidate
    }
  }
  if {$buffer == ""} {
    error "eco: no free spare buffer for [$net getName]"
  }
  dict set free sg13g2_buf_2 [lsearch -all -inline -not -exact [dict get $free sg13g2_buf_2] $buffer]
  $buffer setDoNotTouch 0
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set feed [odb::dbNet_create $block "[$net getName]_feed"]
  set driver_inst [$driver getInst]
  set kept [$driver_inst isDoNotTouch]
  $driver_inst setDoNotTouch 0
  $driver disconnect
  $driver connect $feed
  $driver_inst setDoNotTouch $kept
  set tie [[$buffer findITerm A] getNet]
  touch $tie
  $tie setDoNotTouch 0
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $buffer setDoNotTouch 1
  touch $feed
  lassign [place_of $buffer] x y
  puts $record [format "%s %s %s %.2f %.2f %.1f" [$buffer getName] sg13g2_buf_2 "buffer:[$net getName]" \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [distance [place_of $buffer] $aim]]]
  incr buffers
}
close $record
puts "eco: $buffers spare buffers drive nets of six loads or more"

# SCAN ENABLE
# The new flops take the scan enable of the nearest released flop whose net
# has room.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "sg13g2_sdfrbpq_1" && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}
foreach flop $flops {
  set best NULL
  foreach other $scan_flops {
    set net [[$other findITerm SCE] getNet]
    if {$net == "NULL" || [inputs_on $net] >= 8} {
      continue
    }
    set length [distance [place_of $other] [place_of $flop]]
    if {$best == "NULL" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  set iterm [$flop findITerm SCE]
  touch [$iterm getNet]
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $best
  touch $best
}

# SCAN CHAIN
# The new flops go into a chain in front of the nearest released flop on the
# core clock's own tree, so that no lockup latch is needed, and are walked
# from there outwards. The chain's end pad is found by following the scan
# data, as the scan check does.
set core_clock [net_of $::env(CORE_CLOCK)]
set core_nets [dict create [$core_clock getName] 1]
foreach iterm [clock_tree_inputs $core_clock] {
  dict set core_nets [[[$iterm getInst] getFirstOutput] getNet] 1
}
foreach flop $flops {
  if {![dict exists $core_nets [[$flop findITerm CLK] getNet]]} {
    error "eco: [$flop getName] is not on the core clock's tree"
  }
}
set sum_x 0
set sum_y 0
foreach flop $flops {
  lassign [place_of $flop] x y
  incr sum_x $x
  incr sum_y $y
}
set center [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]

proc scan_next {flop} {
  set found {}
  set nets [list [[$flop findITerm Q] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin == "SCD" || ([string match sg13g2_dllrq* $master] && $pin == "D")} {
          lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc chain_end {flop} {
  set current $flop
  for {set visited 0} {$visited < 5000} {incr visited} {
    set next [scan_next $current]
    if {[llength $next] == 0} {
      break
    }
    set current [lindex $next 0]
  }
  set nets [list [[$current findITerm Q] getNet]]
  for {set depth 0} {$depth < 6} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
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

set record [open $::env(IN_CHAINS)]
set chains [split [string trim [read $record]] "\n"]
close $record
set room [dict create]
foreach chain $chains {
  lassign $chain feed end count
  dict set room $end [expr {1200 - $count}]
}

set candidates {}
foreach flop $scan_flops {
  if {[dict exists $core_nets [[$flop findITerm CLK] getNet]] && [[$flop findITerm SCD] getNet] != "NULL"} {
    lappend candidates [list [distance [place_of $flop] $center] $flop]
  }
}
set insertion NULL
foreach candidate [lsort -integer -index 0 $candidates] {
  set flop [lindex $candidate 1]
  set driver [[[$flop findITerm SCD] getNet] getITerms]
  set end_pin [chain_end $flop]
  if {[dict exists $room $end_pin] && [dict get $room $end_pin] >= [llength $flops]} {
    set insertion $flop
    break
  }
}
if {$insertion == "NULL"} {
  error "eco: no chain on the core clock has room for [llength $flops] flops"
}

set walk {}
set left $flops
set here [place_of $insertion]
while {[llength $left] > 0} {
  set best [lindex $left 0]
  foreach flop $left {
    if {[distance $here [place_of $flop]] < [distance $here [place_of $best]]} {
      set best $flop
    }
  }
  lappend walk $best
  set left [lsearch -all -inline -not -exact $left $best]
  set here [place_of $best]
}
set walk [lreverse $walk]
set scan_data [$insertion findITerm SCD]
set previous [$scan_data getNet]
touch $previous
$scan_data disconnect
foreach flop $walk {
  set iterm [$flop findITerm SCD]
  touch [$iterm getNet]
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $previous
  set previous [[$flop findITerm Q] getNet]
}
$scan_data connect $previous
foreach flop $flops {
  $flop setDoNotTouch 1
}
puts "eco: [llength $walk] flops join the chain to $end_pin in front of [$insertion getName]:\
  [join [lmap flop $walk {$flop getName}] { }]"

set record [open $::env(OUT_CHAINS) w]
foreach chain $chains {
  lassign $chain feed end count
  if {$end == $end_pin} {
    incr count [llength $walk]
  }
  puts $record "$feed $end $count"
}
close $record

# ROUTE
# Nets that gained or lost pins lose their wires and are routed again. A tie
# net that lost its last load keeps its tie cell and has no wire left.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set rerouted 0
set record [open $::env(OUT_NETS) w]
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    puts $record "$net_name removed 0"
    incr rerouted
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $record "$net_name [expr {[dict exists $released_nets $net_name] ? {released} : {new}}] [inputs_on $net]"
  incr rerouted
}
close $record
puts "eco: $rerouted nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DRC) -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas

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
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
