source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(IN_DB)
source $::env(FLOW_DIR)/nets.tcl
source [file join [file dirname [info script]] spares.tcl]

set block [ord::get_db_block]
set level $::env(LEVEL)
set faults 0

proc fault {text} {
  global faults
  puts "FAIL: $text"
  incr faults
}

proc say {text} {
  puts $text
}

proc figure {file key} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "$key (\\S+)" $text -> value]} {
    error "$key missing in $file"
  }
  return $value
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set die [$block getDieArea]
set cell_area [figure $::env(FIGURES) cell_area_um2]
set macro_area [figure $::env(FIGURES) macro_area_um2]

# UTILIZATION
# Flat utilization counts the leaf cells of both levels as synthesized and the
# SRAMs over the top's core. The lane's own figure and the top's figure with
# lanes as blocks are printed beside it.
if {$level == "cvl_lane"} {
  set lane_use [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "lane utilization: %.1f%% of %.0f um2" $lane_use $core_area]
  if {$lane_use > 80.0} {
    fault "lane utilization above 80%"
  }
} else {
  set lane_cells [figure $::env(LANE_FIGURES) cell_area_um2]
  set lane_bank [figure $::env(LANE_FIGURES) macro_area_um2]
  set lanes [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] cvl_lane]]
  set lane_block 0
  set sram_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] == "cvl_lane"} {
      set lane_block $area
    } else {
      set sram_area [expr {$sram_area + $area}]
    }
  }
  set flat_cells [expr {$cell_area + $lanes * $lane_cells}]
  set flat_srams [expr {$sram_area + $lanes * $lane_bank}]
  set flat_use [expr {100.0 * ($flat_cells + $flat_srams) / $core_area}]
  set block_use [expr {100.0 * ($cell_area + $sram_area + $lanes * $lane_block) / $core_area}]
  puts [format "cells: %.0f um2 at the top, %.0f um2 in each of %d lanes" $cell_area $lane_cells $lanes]
  puts [format "SRAM: %.0f um2" $flat_srams]
  puts [format "flat utilization: %.1f%% of %.0f um2 (target 56%%)" $flat_use $core_area]
  puts [format "top with lanes as blocks: %.1f%%" $block_use]
  if {abs($flat_use - 56.0) > 3.0} {
    fault "flat utilization off the 56% target by more than 3 points"
  }
  if {[microns [expr {[$core xMin] - [$die xMin]}]] < 370 || [microns [expr {[$core yMin] - [$die yMin]}]] < 370 ||
      [microns [expr {[$die xMax] - [$core xMax]}]] < 370 || [microns [expr {[$die yMax] - [$core yMax]}]] < 370} {
    fault "less than 370 um between core and die edge"
  }
}

# MACROS AND KEEP-OUTS
# Every macro is an R0 strip with its pins on the lower edge, and no row comes
# within 5 um of it.
set keep_out [ord::microns_to_dbu 5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getOrient] != "R0"} {
    fault "macro $name is [$inst getOrient], not R0"
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $keep_out && [$box xMin] - $keep_out < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $keep_out && [$box yMin] - $keep_out < [$row_box yMax]} {
      fault "row [$row getName] within the keep-out of $name"
      break
    }
  }
}
puts "macros: checked orientation and keep-outs"

# PIN SIDES AND LAYERS
# Lane pins face the spine on the west edge, on the signal layers. At the top
# each pad must sit on its side of the ring.
set signal_layers {Metal2 Metal3 Metal4 Metal5}
if {$level == "cvl_lane"} {
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] != "TopMetal1"} {
            fault "supply pin [$port getName] on [[$box getTechLayer] getName]"
          }
        }
      }
      continue
    }
    foreach pin [$port getBPins] {
      set box [$pin getBBox]
      if {[$box xMin] != [$die xMin]} {
        fault "pin [$port getName] is not on the west edge"
      }
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ni $signal_layers} {
          fault "pin [$port getName] on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
} else {
  set sides {
    west {u_pad_fea_* u_pad_*vdd_w u_pad_*vss_w}
    south {u_pad_feb_* u_pad_*vdd_s u_pad_*vss_s}
    east {u_pad_hin_* u_pad_rst_n u_pad_test_mode u_pad_scan_en u_pad_status u_pad_*vdd_e u_pad_*vss_e}
    north {u_pad_hout_* u_pad_clk u_pad_sync u_pad_tx_gate u_pad_tr_switch u_pad_*vdd_n u_pad_*vss_n}
  }
  set margin [ord::microns_to_dbu 400]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_pad_* $name]} {
      continue
    }
    set box [$inst getBBox]
    set found ""
    if {[$box xMax] < [$die xMin] + $margin} {
      set found west
    } elseif {[$box xMin] > [$die xMax] - $margin} {
      set found east
    } elseif {[$box yMax] < [$die yMin] + $margin} {
      set found south
    } elseif {[$box yMin] > [$die yMax] - $margin} {
      set found north
    }
    set wanted ""
    foreach {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $side
        }
      }
    }
    if {$found != $wanted} {
      fault "pad $name on the $found side, wanted $wanted"
    }
  }
  foreach master [[ord::get_db] getLibs] {
    set lane [$master findMaster cvl_lane]
    if {$lane == "NULL"} {
      continue
    }
    foreach term [$lane getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        continue
      }
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          if {[$box xMin] != 0} {
            fault "lane pin [$term getName] is not on the west edge"
          }
          if {[[$box getTechLayer] getName] ni $signal_layers} {
            fault "lane pin [$term getName] on [[$box getTechLayer] getName]"
          }
        }
      }
    }
  }
}
set channel [open $::env(FLOW_DIR)/tracks.tcl]
set tracks [read $channel]
close $channel
if {![regexp {set_routing_layers -signal Metal2-Metal5} $tracks]} {
  fault "signal routing layers are not Metal2 to Metal5"
}
puts "pins: checked sides and layers"

# SCAN CHAINS
# Each chain is walked from its feed through the scan data pins, across the
# buffers, inverters and delay cells that repair puts on them, the test mode
# gate at a pad and the lockup latches. A chain fed from a lane counts the lane's
# own chain ahead of it.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdfrbp* $master] && $pin == "SCD"} {
      return $inst
    }
    set name [$inst getName]
    if {([regexp {^sg13g2_(buf|inv|dlygate)} $master] || [string match scan_gate_* $name] ||
         ([string match scan_lockup_* $name] && $pin == "D")) && [$iterm isInputSignal]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set found [next_flop [$output getNet]]
          if {$found != "NULL"} {
            return $found
          }
        }
      }
    }
  }
  return NULL
}

# Spare flops are scan flops held in reset with their scan pins tied, and
# stay out of the chains.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    if {[spare_island [$inst getName]] != ""} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set chained 0
foreach chain $::env(SCAN_CHAINS) {
  lassign $chain feed_name end_name held
  set net [net_of $feed_name]
  set length $held
  while {[set flop [next_flop $net]] != "NULL"} {
    incr length
    if {[spare_island [$flop getName]] != ""} {
      fault "spare flop [$flop getName] is on the chain from $feed_name"
    } else {
      incr chained
    }
    set net [[$flop findITerm Q] getNet]
    if {$length > 5000} {
      fault "chain from $feed_name loops"
      break
    }
  }
  puts "scan chain from $feed_name: $length flops"
  if {$length > 1200} {
    fault "scan chain from $feed_name holds $length flops, more than 1,200"
  }
}
if {$chained != $scan_flops} {
  fault "[expr {$scan_flops - $chained}] of $scan_flops scan flops are in no chain"
}
puts "scan flops: $chained of $scan_flops on chains, $spare_flops spare flops outside them"

# SPARE CELLS
set islands {}
if {[catch {set islands [check_spares $block $level]} message]} {
  fault "spare cells not checked: $message"
}
if {[catch {check_spare_pins $islands} message]} {
  fault "spare pins not checked: $message"
}

if {$faults > 0} {
  puts "floorplan check of $level: $faults faults"
  exit 1
}
puts "floorplan check of $level: passed"
