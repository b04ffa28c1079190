# Wire values of the kit's platform, fitted to its extraction.
source $::env(PLATFORM_DIR)/setRC.tcl

# CORNER SCALING
# Sign-off takes the extraction's capacitance 1.12 times at the slow corner and
# 0.88 times at the fast one, since the kit's rules are nominal only. The
# estimates follow, so that repair aims at the wires that sign-off will see. A
# session with one corner holds the slow libraries.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file
foreach corner [sta::corners] {
  set name [$corner name]
  set scale [expr {$name == "fast" ? 0.88 : 1.12}]
  foreach line $rc_lines {
    if {[regexp {^\s*(set_layer_rc -layer|set_wire_rc -signal|set_wire_rc -clock)\s+(\S+)?\s*-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> command target resistance capacitance]} {
      set command [concat $command $target]
      {*}$command -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $name
    }
  }
}
