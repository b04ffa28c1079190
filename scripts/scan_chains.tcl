source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] spares.tcl]

set faults 0
set report [open $::env(OUT_REPORT) w]

proc say {text} {
  global report
  puts $text
  puts $report $text
}

proc fault {text} {
  global faults
  say "FAIL: $text"
  incr faults
}

# TEST NETS
# Test mode reaches the chain gates and the scan-out muxes through repair
# buffers and inverters, so each gate is judged by the polarity of its pin.
set test_mode [dict create]
if {[info exists ::env(TEST_MODE_NET)]} {
  set test_mode [buffer_tree [required_net $::env(TEST_MODE_NET)]]
}
set scan_enable [buffer_tree [required_net $::env(SCAN_ENABLE_NET)]]

proc in_test_mode {net} {
  global test_mode
  return [expr {$net != "NULL" && [dict exists $test_mode $net] && [dict get $test_mode $net] == 1}]
}

proc in_scan_enable {net} {
  global scan_enable
  return [expr {$net != "NULL" && [dict exists $scan_enable $net] && [dict get $scan_enable $net] == 1}]
}

# A lane holds a chain of its own between two of its pins. Its length is read
# from the lane's own run of this check.
set block_chains [dict create]
if {[info exists ::env(BLOCK_CHAINS)]} {
  foreach {master file} $::env(BLOCK_CHAINS) {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {[llength $line] == 3} {
        lassign $line feed end length
        dict set block_chains $master $feed [list $end $length]
      }
    }
    close $channel
  }
}

# CHAIN STEPS
# From a net, the chain goes on through buffers, inverters and delay cells,
# a lockup latch's D, an AND gate whose other input is test mode, and the data
# pin of a mux that test mode selects. It ends at a scan flop's SCD, at a
# lane's chain input or at the chain's end. Every such end reached from the
# net is returned with the lockup latches passed on the way.
proc next_steps {net end_name latches {seen {}}} {
  global block_chains
  set steps {}
  if {$net in $seen} {
    return {}
  }
  lappend seen $net
  foreach port [$net getBTerms] {
    if {[$port getName] == $end_name && [$port getIoType] == "OUTPUT"} {
      lappend steps [list end $port $latches]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    set class [cell_class $inst]
    if {[pin_name $iterm] == $end_name} {
      lappend steps [list end $iterm $latches]
      continue
    }
    set through 0
    set count $latches
    switch $class {
      flop {
        if {$pin == "SCD"} {
          lappend steps [list flop $iterm $latches]
        }
      }
      block {
        if {[dict exists $block_chains $master $pin]} {
          lappend steps [list block $iterm $latches]
        }
      }
      repeater {
        set through 1
      }
      latch {
        if {$pin == "D"} {
          set through 1
          incr count
        }
      }
      logic {
        # A two-input gate passes the chain, straight or inverted, where its
        # other input holds the value in test mode that opens it. Synthesis
        # picks the gate, an AND with test mode or a NOR with its complement.
        set opening [switch -glob -- "$master $pin" {
          "sg13g2_and2_* A" - "sg13g2_nand2_* A" {list B 1}
          "sg13g2_and2_* B" - "sg13g2_nand2_* B" {list A 1}
          "sg13g2_or2_* A" - "sg13g2_nor2_* A" {list B 0}
          "sg13g2_or2_* B" - "sg13g2_nor2_* B" {list A 0}
          "sg13g2_nor2b_* B_N" {list A 0}
          "sg13g2_nor2b_* A" {list B_N 1}
          "sg13g2_nand2b_* B" {list A_N 0}
          "sg13g2_nand2b_* A_N" {list B 1}
          default {list}
        }]
        if {[llength $opening] == 2} {
          lassign $opening other_pin value
          set other [[$inst findITerm $other_pin] getNet]
          set through [expr {$other != "NULL" && [dict exists $::test_mode $other] && [dict get $::test_mode $other] == $value}]
        } elseif {[string match sg13g2_mux2_* $master] && $pin in {A0 A1}} {
          set select [[$inst findITerm S] getNet]
          if {$select != "NULL" && [dict exists $::test_mode $select]} {
            set through [expr {$pin == ([dict get $::test_mode $select] ? "A1" : "A0")}]
          }
        }
      }
    }
    if {$through} {
      foreach out [output_nets $inst] {
        lappend steps {*}[next_steps $out $end_name $count $seen]
      }
    }
  }
  return $steps
}

# WALK
# Spare flops are scan flops held in reset with their scan pins tied. They
# stay out of the chains, so that a later metal change can put one into a
# chain without passing 1,200 flops.
set limit $::env(CHAIN_LIMIT)
set scan_flops [dict create]
set spare_flops [dict create]
set flops_without_scan 0
set latches 0
foreach inst [$block getInsts] {
  if {[cell_class $inst] == "latch"} {
    incr latches
  }
  if {[cell_class $inst] != "flop"} {
    continue
  }
  if {[spare_island [$inst getName]] != "" && ![spare_used [$inst getName]]} {
    dict set spare_flops [$inst getName] 0
    continue
  }
  if {[$inst findITerm SCD] == "NULL"} {
    incr flops_without_scan
    continue
  }
  dict set scan_flops [$inst getName] 0
  if {![in_scan_enable [[$inst findITerm SCE] getNet]]} {
    fault "scan enable of [plain [$inst getName]] is not on the scan enable net"
  }
}
if {$flops_without_scan > 0} {
  fault "$flops_without_scan flops have no scan input"
}

set reference [dict create]
set channel [open $::env(REFERENCE)]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 3} {
    dict set reference [lindex $line 1] [lindex $line 2]
  }
}
close $channel

set record [open $::env(OUT_CHAINS) w]
set chained 0
set chain_latches 0
say [format "%-24s %-24s %6s %6s %8s %8s %9s" "scan in" "scan out" "here" "lanes" "length" "lockups" "placement"]
foreach chain $::env(SCAN_CHAINS) {
  lassign $chain feed_name end_name
  set net [required_net $feed_name]
  set here 0
  set held 0
  set lockups 0
  set last $feed_name
  set ended 0
  while {!$ended} {
    set steps [next_steps $net $end_name 0]
    if {[llength $steps] == 0} {
      fault "chain from $feed_name is cut after $last"
      break
    }
    if {[llength $steps] > 1} {
      fault "chain from $feed_name forks after $last into [llength $steps] branches"
      break
    }
    lassign [lindex $steps 0] kind pin passed
    incr lockups $passed
    incr chain_latches $passed
    if {$kind == "end"} {
      set ended 1
      break
    }
    set inst [$pin getInst]
    if {$kind == "flop"} {
      set name [$inst getName]
      if {[dict exists $spare_flops $name]} {
        fault "spare flop [plain $name] is on the chain from $feed_name"
        dict set spare_flops $name 1
        incr here
        set last [plain $name]
        set net [[$inst findITerm Q] getNet]
        if {$net == "NULL"} {
          fault "chain from $feed_name ends open at $last"
          break
        }
        continue
      }
      if {[dict get $scan_flops $name] > 0} {
        fault "chain from $feed_name comes back to [plain $name]"
        break
      }
      dict set scan_flops $name 1
      incr here
      incr chained
      set last [plain $name]
      set net [[$inst findITerm Q] getNet]
    } else {
      lassign [dict get $block_chains [[$inst getMaster] getName] [[$pin getMTerm] getName]] out length
      incr held $length
      set last "[plain [$inst getName]]/$out"
      set net [[$inst findITerm $out] getNet]
      if {[info exists ::env(BLOCK_SCAN_ENABLE)] &&
          ![in_scan_enable [[$inst findITerm $::env(BLOCK_SCAN_ENABLE)] getNet]]} {
        fault "[plain [$inst getName]]/$::env(BLOCK_SCAN_ENABLE) is not on the scan enable net"
      }
    }
    if {$net == "NULL"} {
      fault "chain from $feed_name ends open at $last"
      break
    }
  }
  set length [expr {$here + $held}]
  set placed [expr {[dict exists $reference $end_name] ? [dict get $reference $end_name] : "none"}]
  say [format "%-24s %-24s %6d %6d %8d %8d %9s" $feed_name $end_name $here $held $length $lockups $placed]
  if {!$ended} {
    continue
  }
  puts $record "$feed_name $end_name $length"
  if {$length > $limit} {
    fault "chain from $feed_name holds $length flops, more than $limit"
  }
  if {$placed != $length} {
    fault "chain from $feed_name holds $length flops, the placement's record $placed"
  }
}
close $record

set total [dict size $scan_flops]
say "scan flops: $total, on chains: $chained"
say "spare flops: [dict size $spare_flops], outside the chains"
if {$chained != $total} {
  set left {}
  dict for {name used} $scan_flops {
    if {!$used && [llength $left] < 5} {
      lappend left [plain $name]
    }
  }
  fault "[expr {$total - $chained}] scan flops are on no chain, among them [join $left {, }]"
}

# The RTL holds no latch, so every latch must be a lockup latch of a chain.
say "latches: $latches, on chains: $chain_latches"
if {$chain_latches != $latches} {
  fault "[expr {$latches - $chain_latches}] latches are on no chain"
}

close $report
if {$faults > 0} {
  puts "scan chain check of $::env(DESIGN): $faults faults"
  exit 1
}
puts "scan chain check of $::env(DESIGN): passed"
