source [file join [file dirname [info script]] netlist.tcl]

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

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc tally {names} {
  set count [dict create]
  foreach name $names {
    dict incr count $name
  }
  set text {}
  foreach name [lsort [dict keys $count]] {
    lappend text "$name [dict get $count $name]"
  }
  return [join $text ", "]
}

# Instance names keep the RTL hierarchy, and a register keeps its RTL name
# ahead of the synthesis suffix. The report counts registers by that name
# without the bit index.
proc register_name {name} {
  set name [plain $name]
  regsub {\$.*$} $name "" name
  regsub {\[[0-9]+\]$} $name "" name
  return $name
}

# Repair and synthesis give new cells numbered names, so test logic is found
# by what drives it. No cell of the flow is named as a test point, so any
# instance named so is one.
set bist_cells $::env(BIST_CELLS)
set bist_ports $::env(BIST_PORTS)
set test_point_cells {*test_point* *testpoint*}
set scan_cells {scan_gate_* scan_lockup_*}

# TEST LOGIC
# Every combinational cell reached from a test net, a memory test register or
# a lockup latch without passing a register is marked with its source.
proc mark {net label} {
  global marked
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[cell_class $inst] ni {repeater logic}} {
        continue
      }
      set name [$inst getName]
      if {[info exists marked($name)] && $label in $marked($name)} {
        continue
      }
      lappend marked($name) $label
      lappend queue {*}[output_nets $inst]
    }
  }
}

set test_roots {}
foreach source $::env(TEST_NETS) {
  lassign $source label net_name
  mark [required_net $net_name] $label
  lappend test_roots $net_name
}
set bist_sources 0
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  if {$class == "flop" && [matches $bist_cells [plain [$inst getName]]]} {
    foreach net [output_nets $inst] {
      mark $net bist
    }
    incr bist_sources
  } elseif {$class == "latch"} {
    foreach net [output_nets $inst] {
      mark $net scan
    }
  } elseif {$class in {block pad}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [matches $bist_ports [pin_name $iterm]]} {
        mark [$iterm getNet] bist
        incr bist_sources
      }
    }
  }
}
foreach port [$block getBTerms] {
  if {[$port getIoType] == "INPUT" && [$port getNet] != "NULL" && [matches $bist_ports [$port getName]]} {
    mark [$port getNet] bist
    incr bist_sources
  }
}
say "memory test sources: $bist_sources registers and ports"
set labels {}
foreach name [array names marked] {
  lappend labels {*}$marked($name)
}
say "combinational cells driven from test logic: [tally $labels]"
if {$bist_sources == 0} {
  fault "no memory test register or port matches $bist_cells $bist_ports"
}

# CONES
# A cone collects the combinational cells between a pin group and the
# registers, ports and constants at its other end. Scan flops are accepted
# as ends because their scan mux sits inside the cell and their output is the
# functional register. Lockup latches are test logic wherever they appear.
proc cone_in {nets} {
  set cells [dict create]
  set ends [dict create]
  set queue $nets
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driven 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driven 1
      set inst [$iterm getInst]
      set class [cell_class $inst]
      if {$class in {repeater logic}} {
        dict set cells [$inst getName] $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] != "NULL"} {
            lappend queue [$input getNet]
          }
        }
      } else {
        dict set ends [pin_name $iterm] [list $class $inst]
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] == "INPUT"} {
        set driven 1
        dict set ends [$port getName] [list port NULL]
      }
    }
    if {!$driven} {
      dict set ends "undriven [$net getName]" [list undriven NULL]
    }
  }
  return [list $cells $ends]
}

proc cone_out {nets} {
  set cells [dict create]
  set ends [dict create]
  set queue $nets
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set class [cell_class $inst]
      if {$class == "antenna"} {
        continue
      }
      if {$class in {repeater logic}} {
        dict set cells [$inst getName] $inst
        lappend queue {*}[output_nets $inst]
      } else {
        dict set ends [pin_name $iterm] [list $class $inst]
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] == "OUTPUT"} {
        dict set ends [$port getName] [list port NULL]
      }
    }
  }
  return [list $cells $ends]
}

# Cell masters of a cone, without library prefix and drive strength.
proc cell_mix {cells} {
  set count [dict create]
  dict for {name inst} $cells {
    regsub {^sg13g2_(.*)_[0-9]+$} [[$inst getMaster] getName] {\1} kind
    dict incr count $kind
  }
  set text {}
  foreach kind [lsort [dict keys $count]] {
    lappend text "$kind [dict get $count $kind]"
  }
  return [join $text ", "]
}

# Test logic among the cells of a cone, by source and by name.
proc cone_faults {macro group cells} {
  global marked test_point_cells scan_cells
  dict for {name inst} $cells {
    if {[info exists marked($name)]} {
      fault "$macro $group: cell [plain $name] ([[$inst getMaster] getName]) is driven from [join $marked($name) {, }]"
    }
    if {[matches $test_point_cells [plain $name]]} {
      fault "$macro $group: test point [plain $name]"
    }
    if {[matches $scan_cells [plain $name]]} {
      fault "$macro $group: scan cell [plain $name]"
    }
  }
}

# MACRO PINS
set macros {}
foreach inst [$block getInsts] {
  if {[cell_class $inst] == "macro"} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
say "macros: [llength $macros]"
if {[llength $macros] != $::env(MACROS)} {
  fault "[llength $macros] macros found, $::env(MACROS) expected"
}

set functional_groups {A_ADDR A_DIN A_MEN A_WEN A_REN A_BM}
set bist_groups {A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_ADDR A_BIST_DIN A_BIST_BM}
set total_cells 0

foreach macro $macros {
  set macro_name [plain [$macro getName]]
  # The collar sits beside the SRAM wrapper, one level up from the macro.
  regsub {[^.]*\.u_macro$} $macro_name "" parent
  set collar_capture "${parent}u_collar.dout_capture"
  set pins [dict create]
  foreach iterm [$macro getITerms] {
    regsub {\[.*$} [[$iterm getMTerm] getName] "" group
    if {[$iterm getNet] != "NULL"} {
      dict lappend pins $group [$iterm getNet]
    }
  }
  say ""
  say "$macro_name ([[$macro getMaster] getName])"

  foreach group [concat $functional_groups $bist_groups] {
    if {![dict exists $pins $group]} {
      fault "$macro_name: no $group pin connected"
      continue
    }
    lassign [cone_in [dict get $pins $group]] cells ends
    set flops {}
    set ties 0
    set others {}
    set bist_flops 0
    dict for {end info} $ends {
      lassign $info class inst
      if {$class == "flop"} {
        if {[matches $bist_cells [plain [$inst getName]]]} {
          incr bist_flops
          if {$group in $functional_groups} {
            fault "$macro_name $group: starts at memory test register $end"
          }
        } else {
          lappend flops [register_name [$inst getName]]
          if {$group in $bist_groups} {
            fault "$macro_name $group: starts at functional register $end"
          }
        }
      } elseif {$class == "tie"} {
        incr ties
      } elseif {$class in {latch clock_gate undriven}} {
        fault "$macro_name $group: starts at $class $end"
      } else {
        lappend others $end
        if {[matches $bist_ports $end] && $group in $functional_groups} {
          fault "$macro_name $group: starts at memory test port $end"
        }
        if {$end in $test_roots} {
          fault "$macro_name $group: starts at test net $end"
        }
      }
    }
    if {$group in $functional_groups} {
      cone_faults $macro_name $group $cells
      incr total_cells [dict size $cells]
      set starts "[llength $flops] registers"
      if {[llength $flops] > 0} {
        append starts " ([tally $flops])"
      }
    } else {
      set starts "$bist_flops memory test registers"
    }
    if {$ties > 0} {
      append starts ", $ties constants"
    }
    if {[llength $others] > 0} {
      append starts ", [join $others {, }]"
    }
    set mix [cell_mix $cells]
    say [format "  %-12s %3d pins, %4d cells%s from %s" $group [llength [dict get $pins $group]] \
      [dict size $cells] [expr {$mix == "" ? "" : " ($mix)"}] $starts]
  }

  # Read data goes to the functional capture register and to the collar's
  # capture register, and to nothing else.
  lassign [cone_out [dict get $pins A_DOUT]] cells ends
  cone_faults $macro_name A_DOUT $cells
  incr total_cells [dict size $cells]
  set flops {}
  set captures 0
  dict for {end info} $ends {
    lassign $info class inst
    set pin [lindex [split $end /] end]
    if {$class == "flop" && $pin == "D" && [string first $collar_capture [plain [$inst getName]]] == 0} {
      incr captures
    } elseif {$class == "flop" && $pin == "D" && ![matches $bist_cells [plain [$inst getName]]] &&
              ![matches $test_point_cells [plain [$inst getName]]]} {
      lappend flops [register_name [$inst getName]]
    } else {
      fault "$macro_name A_DOUT: reaches $class pin $end"
    }
  }
  set width [llength [dict get $pins A_DOUT]]
  if {$captures != $width} {
    fault "$macro_name A_DOUT: $captures of $width bits reach the collar's capture register"
  }
  set mix [cell_mix $cells]
  set text [format "  %-12s %3d pins, %4d cells%s to %d registers (%s), %d collar captures" A_DOUT \
    $width [dict size $cells] [expr {$mix == "" ? "" : " ($mix)"}] [llength $flops] [tally $flops] $captures]
  say $text
}

say ""
say "functional cone cells over all macros: $total_cells"
close $report
if {$faults > 0} {
  puts "macro path check of $::env(DESIGN): $faults faults"
  exit 1
}
puts "macro path check of $::env(DESIGN): passed"
