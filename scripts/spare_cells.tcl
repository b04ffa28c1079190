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

# COUNTS AND SPREAD
set islands {}
if {[catch {set islands [check_spares $block $::env(DESIGN)]} message]} {
  fault "spare cells not checked: $message"
}

# TIES, CLOCKS AND OUTPUTS
if {[catch {check_spare_pins $islands} message]} {
  fault "spare pins not checked: $message"
}

close $report
if {$faults > 0} {
  puts "spare cell check of $::env(DESIGN): $faults faults"
  exit 1
}
puts "spare cell check of $::env(DESIGN): passed"
