# Stitches the scan flops into chains by location after global placement. Each
# chain in SCAN_CHAINS names the port, pin or net that feeds it and the one where
# it ends; the cell pin that reads the feed on the way to that end is moved onto the
# last flop of the chain. A third number counts the flops that the chain holds
# ahead of its feed, in a lane. Flops are shared out from west to east so that
# the chains come out equally long, and each part is walked in bands of rows,
# turning at each band.
source $::env(FLOW_DIR)/nets.tcl
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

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
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set clock [[[$inst findITerm CLK] getNet] getName]
    lappend flops [list $x $y $inst $clock]
  }
}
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
  set part [lrange $flops $first [expr {$first + $count - 1}]]
  incr first $count
  # Flops of one clock net stay together, so that a chain crosses between
  # clocks as seldom as it can.
  set walk {}
  foreach flop $part {
    lassign $flop x y inst clock
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend walk [list $row $key $inst $clock]
  }
  set walk [lsort -integer -index 1 $walk]
  set walk [lsort -integer -index 0 $walk]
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
  foreach step $walk {
    set inst [lindex $step 2]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  $reader disconnect
  $reader connect $previous
  puts "scan chain: [llength $walk] flops from $feed_name to $end_name, [expr {[llength $walk] + $held}] in all"
  puts $record "$feed_name $end_name [expr {[llength $walk] + $held}]"
}
close $record
if {$first < [llength $flops]} {
  error "scan: [expr {[llength $flops] - $first}] flops left out of the chains"
}
