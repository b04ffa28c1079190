# A port, a cell pin (instance/pin) or a net, by name, to its net.
proc net_of {name} {
  set block [ord::get_db_block]
  if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst == "NULL"} {
      return NULL
    }
    return [[$inst findITerm $pin_name] getNet]
  }
  set port [$block findBTerm $name]
  if {$port != "NULL"} {
    return [$port getNet]
  }
  return [$block findNet $name]
}

# The input pins of the buffers in the clock tree below a net. A clock gate, a
# mux or an inverter ends the tree, so a pin found here carries the net's own
# clock at its own polarity.
proc clock_tree_inputs {root} {
  set inputs {}
  set buffers [dict create]
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $buffers $master]} {
        set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
        dict set buffers $master [expr {$lib_cell != "" && [$lib_cell is_buffer]}]
      }
      if {![dict get $buffers $master]} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output == "NULL" || [$output getNet] == "NULL"} {
        continue
      }
      lappend inputs $iterm
      lappend nets [$output getNet]
    }
  }
  return $inputs
}
