# Lists the flops of the routed chip that have a reset, as calls of the reset
# bench's flop check, one for each lane instance at the lane level.
#   tclsh reset_flops.tcl TOP.v LANE.v DATA_REGISTERS OUT.svh
lassign $argv top_path lane_path data_path out_path
if {$out_path eq ""} {
  puts stderr "usage: tclsh reset_flops.tcl TOP.v LANE.v DATA_REGISTERS OUT.svh"
  exit 2
}

# DATA REGISTERS
# Lines of the list are a level (top or lane) and a glob on the flop's
# output net. Comments start with #.
set data {top {} lane {}}
set file [open $data_path]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line level pattern
  dict lappend data $level $pattern
}
close $file

# FLOPS
# A flop whose reset pin sits on a tie cell's net has no reset. Spare flops
# are held in reset by a tie cell, take no part in the design and are only
# counted.
proc reset_flops {path} {
  set file [open $path]
  set statements [split [read $file] ";"]
  close $file
  set tied {}
  foreach statement $statements {
    if {[regexp {^\s*sg13g2_tie(hi|lo)\s+\S+\s*\(\s*\.L_\w+\(([^()]*)\)} $statement -> kind net]} {
      lappend tied [string trim $net]
    }
  }
  set flops {}
  set plain 0
  set spares 0
  foreach statement $statements {
    if {![regexp {^\s*sg13g2_sdfrbp\w*\s+(\S+)\s*\((.*)\)\s*$} $statement -> name body]} {
      continue
    }
    regexp {\.RESET_B\(([^()]*)\)} $body -> reset
    regexp {\.Q\(([^()]*)\)} $body -> q
    if {[regexp {^spare_\d{3}_\d{2}$} $name] && [string trim $reset] in $tied} {
      incr spares
    } elseif {[string trim $reset] in $tied} {
      incr plain
    } else {
      lappend flops [string trim $q]
    }
  }
  return [list $flops $plain $spares]
}

proc waived {net patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [string trimleft $net \\]]} {
      return 1
    }
  }
  return 0
}

set file [open $top_path]
set lanes [regexp -all -inline {cvl_lane\s+(\w+)\s*\(} [read $file]]
close $file

set out [open $out_path w]
set counts {control 0 data 0 plain 0 spare 0}
lassign [reset_flops $top_path] flops plain spares
dict incr counts plain $plain
dict incr counts spare $spares
foreach net $flops {
  if {[waived $net [dict get $data top]]} {
    dict incr counts data
  } else {
    puts $out "    flop(dut.$net , \"[string trimleft $net \\]\");"
    dict incr counts control
  }
}
lassign [reset_flops $lane_path] flops plain spares
foreach {-> lane} $lanes {
  dict incr counts plain $plain
  dict incr counts spare $spares
  foreach net $flops {
    if {[waived $net [dict get $data lane]]} {
      dict incr counts data
    } else {
      puts $out "    flop(dut.$lane.$net , \"$lane.[string trimleft $net \\]\");"
      dict incr counts control
    }
  }
}
dict for {kind count} $counts {
  puts $out "    // $kind $count"
}
close $out
puts "reset flops: [dict get $counts control] checked, [dict get $counts data] data registers, [dict get $counts plain] without reset,\
  [dict get $counts spare] spare flops held in reset"
