source $::env(FLOW_DIR)/nets.tcl
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# The RTL passes each chain's feed straight to its end. The pin that reads the
# feed on that way is the one that the last flop of the chain takes over.
proc find_reader {net feed depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] == "NULL"} {
        continue
      }
      if {[$input getNet] == $feed} {
        return $input
      }
      if {$depth > 0} {
        set found [find_reader [$input getNet] $feed [expr {$depth - 1}]]
        if {$found != "NULL"} {
          return $found
        }
      }
    }
  }
  return NULL
}

# FLOPS BY LOCATION
# Flops are shared out from west to east so that all chains come out equally
# long, counting the flops that a chain holds in a lane ahead of its feed.
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set clock [[[$inst findITerm CLK] getNet] getName]
    lappend flops [list $x $y $inst $clock]
  }
}
# A synchronizer's first stage takes the place of its second, ahead of it,
# so that both land in one chain and the first stage never ends a part.
set second_of {}
foreach flop $flops {
  lassign $flop x y inst clock
  if {[string match *sync_meta* [$inst getName]]} {
    foreach sink [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$sink getMTerm] getName] == "D" && [string match sg13g2_sdfrbp* [[[$sink getInst] getMaster] getName]]} {
        dict set second_of [$inst getName] [$sink getInst]
      }
    }
  }
}
set flops [lmap flop $flops {
  lassign $flop x y inst clock
  if {[dict exists $second_of [$inst getName]]} {
    lassign [[dict get $second_of [$inst getName]] getLocation] x y
  }
  list $x $y $inst $clock [expr {[dict exists $second_of [$inst getName]] ? 0 : 1}]
}]
set flops [lsort -integer -index 4 $flops]
set flops [lsort -integer -index 0 $flops]
set ahead 0
foreach chain $chains {
  set ahead [expr {$ahead + [lindex $chain 2]}]
}
set length [expr {([llength $flops] + $ahead + [llength $chains] - 1) / [llength $chains]}]
set band [ord::microns_to_dbu 40]
set first 0
set record [open $::env(OUT_CHAINS) w]

# STITCH
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockups 0
foreach chain $chains {
  lassign $chain feed_name end_name held
  set feed [net_of $feed_name]
  set end [net_of $end_name]
  if {$feed == "NULL" || $end == "NULL"} {
    error "scan chain from $feed_name: net $feed_name or $end_name not found"
  }
  if {$end == $feed} {
    set reader [$block findBTerm $end_name]
  } else {
    set reader [find_reader $end $feed 4]
  }
  if {$reader == "NULL"} {
    error "scan chain from $feed_name: no reader of $feed_name leads to $end_name"
  }

  set count [expr {max(0, $length - $held)}]
  while {$first + $count < [llength $flops] && [lindex $flops [expr {$first + $count - 1}] 4] == 0} {
    incr count
  }
  set part [lrange $flops $first [expr {$first + $count - 1}]]
  incr first $count
  # The part is walked in bands of rows, turning at each band. Flops of one
  # clock net stay together, so that a chain crosses between clocks seldom.
  # A synchronizer's first stage goes to the front of its clock's group: last
  # in it, the stage would feed a lockup latch or the chain's end, and a first
  # stage must feed nothing but its second.
  set walk {}
  foreach flop $part {
    lassign $flop x y inst clock
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    set later [expr {[string match *sync_meta* [$inst getName]] ? 0 : 1}]
    lappend walk [list $row $key $inst $clock $later]
  }
  set walk [lsort -integer -index 1 $walk]
  set walk [lsort -integer -index 0 $walk]
  set walk [lsort -integer -index 4 $walk]
  set walk [lsort -index 3 $walk]

  # A chain that starts at a pad takes its data through an AND with test
  # mode, so that the pad reaches no flop outside test mode.
  set previous $feed
  if {[info exists ::env(SCAN_GATE_NET)] && $held == 0 && [llength $walk] > 0} {
    set gate_name [string map {/ _ . _} "scan_gate_$feed_name"]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] $gate_name]
    set gated [odb::dbNet_create $block "[$gate getName]_out"]
    [$gate findITerm A] connect $feed
    [$gate findITerm B] connect [net_of $::env(SCAN_GATE_NET)]
    [$gate findITerm X] connect $gated
    lassign [[lindex $walk 0 2] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set previous $gated
  }
  # Where the chain passes to a flop on another clock net, a lockup latch
  # holds the data for the low half of the launching clock, so that skew
  # between the branches cannot cost hold in shift. A chain fed from a lane
  # starts on the lane's clock.
  set launch_clock ""
  if {$held > 0} {
    set launch_clock [[[$block findInst [lindex [split $feed_name /] 0]] findITerm clk] getNet]
  }
  foreach step $walk {
    set inst [lindex $step 2]
    set clock [[$inst findITerm CLK] getNet]
    if {$launch_clock != "" && $clock != $launch_clock} {
      set lockup [odb::dbInst_create $block $latch_master "scan_lockup_$lockups"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$lockups"]
      set latched [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      set high [odb::dbNet_create $block "scan_lockup_${lockups}_high"]
      [$tie findITerm L_HI] connect $high
      [$lockup findITerm RESET_B] connect $high
      [$lockup findITerm D] connect $previous
      [$lockup findITerm GATE_N] connect $launch_clock
      [$lockup findITerm Q] connect $latched
      lassign [$inst getLocation] x y
      foreach cell [list $lockup $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set previous $latched
      incr lockups
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    set launch_clock $clock
  }
  $reader disconnect
  $reader connect $previous
  puts "scan chain: [llength $walk] flops from $feed_name to $end_name, [expr {[llength $walk] + $held}] in all"
  puts $record "$feed_name $end_name [expr {[llength $walk] + $held}]"
}
close $record
puts "scan: $lockups lockup latches"
if {$first < [llength $flops]} {
  error "scan: [expr {[llength $flops] - $first}] flops left out of the chains"
}
