source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set faults 0

proc fault {text} {
  global faults
  puts "FAIL: $text"
  incr faults
}

# Insertion is taken without the mode's OCV derates, so that it is the
# delay of the tree itself.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

puts "clock insertion of $level, mode $mode, corner $corner"

# SINKS
# Every register, latch and SRAM clock pin of both levels. Each
# sink's active edge is its rising one. Where the tree inverts the clock, that
# edge comes from the source's falling edge half a period later.
set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  foreach clock $clocks {
    set insertion $rise
    if {$rise > $fall} {
      set insertion [expr {$rise - [get_property $clock period] / 2.0}]
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $cell]} {
      set kind sram
    } elseif {[string match sg13g2_dl* $cell]} {
      set kind latches
    } else {
      set kind flops
    }
    set name [get_full_name $pin]
    set part [expr {$level == "cvl_lane" ? "lane" : "top"}]
    if {[regexp {^(u_lane\d+)/} $name -> lane]} {
      set part $lane
    }
    lappend sinks [list [get_name $clock] $part $kind $name $insertion]
  }
}
puts "sinks: [llength $sinks] clocked, [llength $unclocked] without a clock"
foreach name [lrange $unclocked 0 9] {
  puts "  no clock: $name"
}
if {[llength $unclocked] > 0} {
  fault "[llength $unclocked] register clock pins reached by no clock"
}

proc spread {rows} {
  set sorted [lsort -real -index 4 $rows]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set sum 0.0
  foreach row $rows {
    set sum [expr {$sum + [lindex $row 4]}]
  }
  format "%6d %7.3f %7.3f %7.3f %7.3f  %s / %s" [llength $rows] [lindex $low 4] \
    [expr {$sum / [llength $rows]}] [lindex $high 4] [expr {[lindex $high 4] - [lindex $low 4]}] \
    [lindex $low 3] [lindex $high 3]
}

# INSERTION AND SPREAD
# Each clock over all its sinks, then by level and kind. The lanes' rows
# count the tree inside each lane on top of the chip's tree to its pin.
foreach clock [lsort -unique [lmap row $sinks {lindex $row 0}]] {
  set rows [lsearch -all -inline -index 0 $sinks $clock]
  puts ""
  puts "clock $clock (ns)      sinks     min    mean     max  spread  earliest / latest"
  puts [format "  %-18s %s" "all sinks" [spread $rows]]
  set flops [lsearch -all -inline -index 2 $rows flops]
  set latches [lsearch -all -inline -index 2 $rows latches]
  puts [format "  %-18s %s" "all registers" [spread [concat $flops $latches]]]
  foreach part [lsort -unique [lmap row $rows {lindex $row 1}]] {
    foreach kind {flops latches} {
      set group [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 $rows $part] $kind]
      if {[llength $group] > 0} {
        puts [format "  %-18s %s" "$part $kind" [spread $group]]
      }
    }
  }

  # SRAM TAPS
  # Each SRAM clock is tapped ahead of the registers of its level, which the
  # read path counts on.
  foreach sram [lsearch -all -inline -index 2 $rows sram] {
    lassign $sram - part - name insertion
    set level_flops [lsearch -all -inline -index 1 $flops $part]
    set sum 0.0
    foreach row $level_flops {
      set sum [expr {$sum + [lindex $row 4]}]
    }
    set mean [expr {$sum / [llength $level_flops]}]
    puts [format "  SRAM tap %-42s %7.3f, %.3f ns ahead of the %s registers' mean" \
      $name $insertion [expr {$mean - $insertion}] $part]
    if {$insertion > $mean} {
      fault "SRAM clock $name arrives after the mean of its registers"
    }
  }
}

# SKEW BETWEEN JOINED REGISTERS
puts ""
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

if {$faults > 0} {
  puts "clock report $level $mode $corner: $faults faults"
  exit 1
}
puts "clock report $level $mode $corner: passed"
