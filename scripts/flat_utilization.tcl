source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]
set level $::env(LEVEL)
set faults 0

proc fault {text} {
  global faults
  puts "FAIL: $text"
  incr faults
}

proc figure {file key} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "(?n)^$key (\\S+)" $text -> value]} {
    error "$key missing in $file"
  }
  return $value
}

proc area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# CELLS OF THE FINAL LAYOUT
# Every standard cell that serves the function counts, by the class that
# explains its growth since synthesis. Fill, antenna diodes and the pad ring
# are left out, and the lane counts at the top as its own cells and bank.
set classes {registers clock_tree delay_cells logic}
foreach class $classes {
  set cells($class) 0.0
}
set srams 0.0
set lane_blocks 0.0
set lanes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] == "cvl_lane"} {
      set lane_blocks [expr {$lane_blocks + [area $master]}]
      incr lanes
    } else {
      set srams [expr {$srams + [area $master]}]
    }
    continue
  }
  if {[$master getType] != "CORE"} {
    continue
  }
  set output [$inst getFirstOutput]
  if {[$master isSequential]} {
    set class registers
  } elseif {$output != "NULL" && [$output getNet] != "NULL" && [[$output getNet] getSigType] == "CLOCK"} {
    set class clock_tree
  } elseif {[string match sg13g2_dlygate* [$master getName]]} {
    set class delay_cells
  } else {
    set class logic
  }
  set cells($class) [expr {$cells($class) + [area $master]}]
}
set cell_area 0.0
foreach class $classes {
  set cell_area [expr {$cell_area + $cells($class)}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

puts "utilization of $level from [file tail $::env(IN_DB)]"
puts [format "core: %.0f um2" $core_area]
foreach class $classes {
  puts [format "%-12s %10.0f um2" $class $cells($class)]
}
puts [format "%-12s %10.0f um2" "all cells" $cell_area]
puts [format "%-12s %10.0f um2" SRAM $srams]

# LANE
# The lane's figures go to a file for the chip's pass.
if {$level == "cvl_lane"} {
  puts [format "lane utilization: %.1f%% of its core" [expr {100.0 * ($cell_area + $srams) / $core_area}]]
  set channel [open $::env(OUT_FIGURES) w]
  puts $channel "final_cell_area_um2 [format %.1f $cell_area]"
  foreach class $classes {
    puts $channel "final_${class}_um2 [format %.1f $cells($class)]"
  }
  puts $channel "sram_area_um2 [format %.1f $srams]"
  close $channel
  exit 0
}

# FLAT FIGURES
# The plan's figure takes the cells of both levels as synthesized, before the
# scan swap, with the SRAMs of both levels, over the top's core. The final
# layout's cells are given beside it by the same definition, with the growth
# that the scan swap, tree and repairs brought.
set lane_figures $::env(LANE_AREA)
set target $::env(TARGET)
set synthesized [expr {[figure $::env(FIGURES) cell_area_um2] + $lanes * [figure $::env(LANE_FIGURES) cell_area_um2]}]
set flat_srams [expr {$srams + $lanes * [figure $lane_figures sram_area_um2]}]
set flat_cells [expr {$cell_area + $lanes * [figure $lane_figures final_cell_area_um2]}]
set start [expr {100.0 * ($synthesized + $flat_srams) / $core_area}]
set final [expr {100.0 * ($flat_cells + $flat_srams) / $core_area}]
puts ""
puts "lanes: $lanes"
puts [format "SRAM of both levels: %.0f um2" $flat_srams]
puts [format "cells of both levels as synthesized: %.0f um2" $synthesized]
puts [format "cells of both levels in the final layout: %.0f um2" $flat_cells]
foreach class $classes {
  set both [expr {$cells($class) + $lanes * [figure $lane_figures final_${class}_um2]}]
  puts [format "  %-12s %10.0f um2, %4.1f points" $class $both [expr {100.0 * $both / $core_area}]]
}
puts [format "flat utilization as synthesized: %.1f%% (target %s%%)" $start $target]
puts [format "flat utilization of the final layout: %.1f%%, %.1f points above synthesis" $final [expr {$final - $start}]]
puts [format "top with lanes as blocks: %.1f%%" [expr {100.0 * ($cell_area + $srams + $lane_blocks) / $core_area}]]
if {abs($start - $target) > 3.0} {
  fault [format "flat utilization %.1f%% is off the %s%% target by more than 3 points" $start $target]
}

if {$faults > 0} {
  puts "flat utilization: $faults faults"
  exit 1
}
puts "flat utilization: passed"
