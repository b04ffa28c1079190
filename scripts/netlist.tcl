# READ
# A check that needs the cells' places reads the routed database instead of
# its netlist.
source $::env(FLOW_DIR)/libraries.tcl
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
  set source $::env(IN_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  set source $::env(NETLIST)
}
source $::env(FLOW_DIR)/nets.tcl

set block [ord::get_db_block]

# NAMES
# Instance names carry the escapes of the netlist, which reports leave out.
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# CELL CLASSES
# Classes come from the master: macro, block, pad, antenna, flop, latch,
# clock_gate, tie, repeater (buffer, inverter or delay cell) and logic.
proc cell_class {inst} {
  global class_of
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists class_of($name)]} {
    return $class_of($name)
  }
  set type [$master getType]
  set pins {}
  foreach term [$master getMTerms] {
    lappend pins [$term getName]
  }
  if {$type == "CORE_ANTENNACELL"} {
    set class antenna
  } elseif {[string match PAD* $type]} {
    set class pad
  } elseif {$type == "BLOCK"} {
    set class [expr {[string match RM_IHPSG13_* $name] ? "macro" : "block"}]
  } elseif {[$master isSequential]} {
    if {"GCLK" in $pins} {
      set class clock_gate
    } elseif {"CLK" in $pins} {
      set class flop
    } else {
      set class latch
    }
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
    set class repeater
  } else {
    set class tie
    foreach term [$master getMTerms] {
      if {[$term getIoType] == "INPUT" && [$term getSigType] == "SIGNAL"} {
        set class logic
      }
    }
  }
  set class_of($name) $class
  return $class
}

proc inverts {inst} {
  return [string match sg13g2_inv* [[$inst getMaster] getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# BUFFER TREES
# A test net reaches its loads through repair buffers and inverters. The tree
# maps every net of it to its polarity, 1 where it equals the root.
proc buffer_tree {root} {
  set tree [dict create $root 1]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [cell_class $inst] != "repeater"} {
        continue
      }
      set polarity [dict get $tree $net]
      if {[inverts $inst]} {
        set polarity [expr {1 - $polarity}]
      }
      foreach out [output_nets $inst] {
        if {![dict exists $tree $out]} {
          dict set tree $out $polarity
          lappend queue $out
        }
      }
    }
  }
  return $tree
}

proc required_net {name} {
  set net [net_of $name]
  if {$net == "NULL"} {
    error "net $name not found in $::source"
  }
  return $net
}
