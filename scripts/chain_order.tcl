# READ
# The lane netlists are read ahead of the chip, so that linking flattens each
# lane into the chip and a chain walks through it like any other logic.
read_lef $::env(LEF_TECH)
read_lef $::env(LEF_STDCELL)
foreach lef $::env(LEF_MACROS) {
  read_lef $lef
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN)

set block [ord::get_db_block]
source [file join [file dirname [info script]] spares.tcl]

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc required_net {name} {
  global block
  if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst != "NULL" && [$inst findITerm $pin_name] != "NULL"} {
      set net [[$inst findITerm $pin_name] getNet]
      if {$net != "NULL"} {
        return $net
      }
    }
  }
  error "chain order: no net at $name"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc has_pin {inst pin} {
  return [expr {[$inst findITerm $pin] != "NULL"}]
}

proc repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [master_of $inst]]
}

proc inverter {inst} {
  return [string match sg13g2_inv* [master_of $inst]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# TEST MODE
# Every net of the test mode tree, with 1 where it carries test mode itself
# and 0 where it carries its complement.
set test_mode [dict create]
set pending [list [list [required_net $::env(TEST_MODE_NET)] 1]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net value
  if {[dict exists $test_mode $net]} {
    continue
  }
  dict set test_mode $net $value
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [repeater $inst] && [output_net $inst] != "NULL"} {
      lappend pending [list [output_net $inst] [expr {[inverter $inst] ? !$value : $value}]]
    }
  }
}

# The value that a net holds in test mode, or -1 where it is no test mode net.
proc test_value {net} {
  global test_mode
  if {$net == "NULL" || ![dict exists $test_mode $net]} {
    return -1
  }
  return [dict get $test_mode $net]
}

# CHAIN STEPS
# From a net the chain goes on through repeaters, a lockup latch's D, a
# two-input gate whose other input test mode opens, and the data input of a
# mux that test mode selects. It stops at a scan flop's SCD or at the chain's
# end. Each stop is returned with the latches and inversions passed on the way.
proc next_steps {net end_pin latches inverted {seen {}}} {
  set steps {}
  if {$net in $seen} {
    return {}
  }
  lappend seen $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [master_of $inst]
    if {"[plain [$inst getName]]/$pin" == $end_pin} {
      lappend steps [list end $iterm $latches $inverted]
      continue
    }
    if {$pin == "SCD" && [has_pin $inst CLK]} {
      lappend steps [list flop $iterm $latches $inverted]
      continue
    }
    set through 0
    set count $latches
    set flip $inverted
    if {[repeater $inst]} {
      set through 1
      set flip [expr {$inverted ^ [inverter $inst]}]
    } elseif {[string match sg13g2_dl* $master] && $pin == "D"} {
      set through 1
      incr count
    } elseif {[string match sg13g2_mux2_* $master] && $pin in {A0 A1}} {
      set select [test_value [[$inst findITerm S] getNet]]
      set through [expr {$select >= 0 && $pin == ($select ? "A1" : "A0")}]
    } else {
      set opening [switch -glob -- "$master $pin" {
        "sg13g2_and2_* A" {list B 1 0}
        "sg13g2_and2_* B" {list A 1 0}
        "sg13g2_nand2_* A" {list B 1 1}
        "sg13g2_nand2_* B" {list A 1 1}
        "sg13g2_or2_* A" {list B 0 0}
        "sg13g2_or2_* B" {list A 0 0}
        "sg13g2_nor2_* A" {list B 0 1}
        "sg13g2_nor2_* B" {list A 0 1}
        "sg13g2_nor2b_* B_N" {list A 0 0}
        "sg13g2_nor2b_* A" {list B_N 1 1}
        "sg13g2_nand2b_* B" {list A_N 0 1}
        "sg13g2_nand2b_* A_N" {list B 1 0}
        default {list}
      }]
      if {[llength $opening] == 3} {
        lassign $opening other_pin value inverting
        set through [expr {[test_value [[$inst findITerm $other_pin] getNet]] == $value}]
        set flip [expr {$inverted ^ $inverting}]
      }
    }
    if {$through && [output_net $inst] != "NULL"} {
      lappend steps {*}[next_steps [output_net $inst] $end_pin $count $flip $seen]
    }
  }
  return $steps
}

# CLOCKS
set generated [dict create]
if {[info exists ::env(GENERATED_CLOCKS)]} {
  foreach pair $::env(GENERATED_CLOCKS) {
    dict set generated {*}$pair
  }
}

# A flop's clock is found by going back from its clock pin through the tree's
# repeaters and the clock gates. At each test clock mux the walk takes the
# input that test mode selects, or in functional mode the other one. It ends
# at a clock pad, named by its port, or at the divider register of a generated
# clock, named as GENERATED_CLOCKS says or else by the register's output net.
# The inverters passed on the way give the edge.
proc clock_source {inst functional} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 200 && $net != "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [list [$port getName] $inversions]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      break
    }
    set source [$driver getInst]
    set master [master_of $source]
    if {[string match sg13g2_IOPad* $master]} {
      return [list [string map {u_pad_ ""} [plain [$source getName]]] $inversions]
    }
    if {[repeater $source]} {
      incr inversions [inverter $source]
      set net [[$source findITerm A] getNet]
    } elseif {[has_pin $source GCLK]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set select [test_value [[$source findITerm S] getNet]]
      if {$select < 0} {
        break
      }
      set net [[$source findITerm [expr {$select ^ $functional ? "A1" : "A0"}]] getNet]
    } elseif {[has_pin $source CLK]} {
      set name [plain [$net getName]]
      if {[dict exists $::generated $name]} {
        set name [dict get $::generated $name]
      }
      return [list $name $inversions]
    } else {
      break
    }
  }
  error "chain order: no clock source found for [plain [$inst getName]]"
}

# WALK
# Spare flops are held in reset with their scan pins tied, outside the
# chains, so that a later metal change can add one to a chain without passing
# 1,200 flops.
set flops 0
set spares 0
foreach inst [$block getInsts] {
  if {[has_pin $inst SCD] && [has_pin $inst CLK]} {
    if {[spare_island [$inst getName]] != "" && ![spare_used [$inst getName]]} {
      incr spares
    } else {
      incr flops
    }
  }
}

set order [open $::env(OUT_FILE) w]
puts $order "# scan chain order written by scripts/chain_order.tcl from $::env(NETLISTS)"
puts $order "# chain position instance clock edge, position 1 next to the scan input"
set chain 0
set walked 0
set on_chain [dict create]
foreach ends $::env(SCAN_CHAINS) {
  lassign $ends feed_name end_pin
  set net [required_net $feed_name]
  set position 0
  set lockups 0
  set inverted 0
  set last $feed_name
  set domains {}
  set falling 0
  while 1 {
    set steps [next_steps $net $end_pin 0 $inverted]
    if {[llength $steps] != 1} {
      error "chain $chain from $feed_name: [llength $steps] ways on after $last"
    }
    lassign [lindex $steps 0] kind iterm latches inverted
    incr lockups $latches
    if {$inverted} {
      error "chain $chain from $feed_name: the data reaches [pin_name $iterm] inverted, which the order cannot show"
    }
    if {$kind == "end"} {
      break
    }
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    if {[spare_island $name] != "" && ![spare_used $name]} {
      error "chain $chain from $feed_name passes the spare flop $name"
    }
    if {[dict exists $on_chain $name]} {
      error "chain $chain from $feed_name comes back to $name"
    }
    dict set on_chain $name $chain
    incr position
    lassign [clock_source $inst 1] domain
    lassign [clock_source $inst 0] test_clock inversions
    if {$test_clock != $::env(TEST_CLOCK)} {
      error "chain order: $name shifts on $test_clock in test mode"
    }
    set edge [expr {$inversions % 2 ? "fall" : "rise"}]
    if {$edge == "fall"} {
      incr falling
    }
    if {[lindex $domains end] != $domain} {
      lappend domains $domain
    }
    puts $order "$chain $position $name $domain $edge"
    set last $name
    set net [[$inst findITerm Q] getNet]
    if {$net == "NULL"} {
      error "chain $chain from $feed_name ends open at $name"
    }
  }
  puts [format "chain %d: %s to %s, %d flops, %d on the falling edge, %d lockup latches, clocks %s" $chain \
    $feed_name $end_pin $position $falling $lockups [join $domains " > "]]
  incr walked $position
  incr chain
}
close $order

puts "chain order: $walked of $flops scan flops on $chain chains, $spares spare flops outside them"
if {$walked != $flops} {
  error "chain order: [expr {$flops - $walked}] scan flops are on no chain"
}
