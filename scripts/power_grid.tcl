set start_time [clock seconds]
set_thread_count $::env(THREADS)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC)
read_spef $::env(IN_SPEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set level [$block getName]
set out $::env(OUT_DIR)
set volts $::env(SUPPLY_VOLTS)
file mkdir $out
set report [open $out/report.txt w]
set figures [open $out/figures.txt w]
set misses 0

proc say {text} {
  global report
  puts $text
  puts $report $text
}

proc miss {text} {
  global misses
  say "FAIL: $text"
  incr misses
}

proc figure {key value} {
  global figures
  puts $figures "$key $value"
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

# LIMITS
if {![regexp {ir_drop_pct\s*=\s*([0-9.]+)} [read_file $::env(LIMITS)] -> drop_limit]} {
  error "no ir_drop_pct in $::env(LIMITS)"
}

# Routing layers are rated in mA per um of width and cut layers in mA per cut,
# as the kit's process specification states them.
set density [dict create]
set layer_name ""
foreach line [split [read_file $::env(LEF_TECH)] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)} $line -> value]} {
    dict set density $layer_name [expr {$value * 1e-3}]
  }
}

# ACTIVITY
# The window is the first memory test after reset, as the simulation of the
# RTL found it.
regexp {BIST_WINDOW start (\d+)} [read_file $::env(WINDOW)] -> window_start
regexp {BIST_WINDOW end (\d+)} [read_file $::env(WINDOW)] -> window_end
figure window_ns [expr {($window_end - $window_start) / 1000.0}]

proc read_activity {scope} {
  global window_start window_end
  read_vcd -scope $scope -nets -begin_time $window_start -end_time $window_end $::env(VCD)
}

proc group_power {} {
  set values [sta::design_power [sta::cmd_scene]]
  set names {total sequential combinational clock macro pad}
  set result [dict create]
  foreach name $names index {0 4 8 12 16 20} {
    dict set result $name [lindex $values [expr {$index + 3}]]
  }
  return $result
}

# SRAM ACCESS ENERGY
# The power of an SRAM's clock pin depends on when-conditions of its enables,
# which power analysis takes as independent. The memory test's read and write
# enables never rise together and rarely both rest, so that figure runs about
# a fifth low. Each SRAM is charged instead its costliest access in every cycle
# of the window, as the grid was sized.
set period [get_property [get_clocks $::env(CLOCK)] period]
set access_energy [dict create {*}$::env(SRAM_ACCESS_PJ)]
set sram_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $access_energy $master]} {
    set power [expr {[dict get $access_energy $master] * 1e-3 / $period}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set sram_power [expr {$sram_power + $power}]
  }
}
figure sram_power_mw [format %.3f [expr {$sram_power * 1e3}]]

# The level's power, with the SRAMs' Liberty power replaced and the pads' own
# left out.
proc level_power {groups} {
  global sram_power
  return [expr {[dict get $groups total] - [dict get $groups macro] - [dict get $groups pad] + $sram_power}]
}

# POWER
# A lane's share is the highest of the four lanes' own activity. At the top each
# lane draws what its own run found for it.
set lane_power [dict create]
if {$level == "cvl_lane"} {
  set worst_scope ""
  set worst_power 0.0
  foreach scope $::env(VCD_SCOPES) {
    read_activity $scope
    set power [level_power [group_power]]
    set lane [lindex [split $scope /] end]
    say [format "lane power %s %.2f mW" $lane [expr {$power * 1e3}]]
    figure lane_power_w "$lane $power"
    if {$power > $worst_power} {
      set worst_power $power
      set worst_scope $scope
    }
  }
  if {$worst_scope != [lindex $::env(VCD_SCOPES) end]} {
    read_activity $worst_scope
  }
  say "grid analysed with the activity of $worst_scope"
} else {
  read_activity $::env(VCD_SCOPES)
  foreach line [split [read_file $::env(LANE_FIGURES)] "\n"] {
    if {[regexp {^lane_power_w (\S+) (\S+)} $line -> lane power]} {
      dict set lane_power $lane $power
    }
  }
}
report_power
set groups [group_power]
dict for {name value} $groups {
  figure ${name}_power_mw [format %.3f [expr {$value * 1e3}]]
}

set lane_total 0.0
dict for {lane power} $lane_power {
  set_pdnsim_inst_power -inst $lane -power $power
  set lane_total [expr {$lane_total + $power}]
}

# Pad cells draw their own current from the I/O supply, so they are left out
# of the core grid.
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
set core_power [expr {[level_power $groups] + $lane_total}]
set full_power [expr {$core_power + [dict get $groups pad]}]
say [format "full-load power %.2f mW, core %.2f mW (SRAMs %.2f mW, Liberty %.2f mW, lanes %.2f mW), pads %.2f mW" \
  [expr {$full_power * 1e3}] [expr {$core_power * 1e3}] [expr {$sram_power * 1e3}] \
  [expr {[dict get $groups macro] * 1e3}] [expr {$lane_total * 1e3}] [expr {[dict get $groups pad] * 1e3}]]
figure full_load_power_mw [format %.3f [expr {$full_power * 1e3}]]
figure core_power_mw [format %.3f [expr {$core_power * 1e3}]]

# SUPPLY PADS
# Each supply net is fed at its bond pads, which lie next to the supply pad
# cells. A lane is fed over its own ports, which the top's grid joins.
set pad_limit [dict create {*}$::env(PAD_LIMIT_MA)]
set pad_cells [list]
foreach inst [$block getInsts] {
  if {[dict exists $pad_limit [[$inst getMaster] getName]]} {
    lappend pad_cells $inst
  }
}

proc nearest_pad {x y} {
  global pad_cells
  set best ""
  set best_distance 1e18
  foreach inst $pad_cells {
    set box [$inst getBBox]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return $best
}

# EM LOOKUP
proc bucket_keys {layer box} {
  set keys [list]
  for {set i [expr {[$box xMin] / 50000}]} {$i <= [$box xMax] / 50000} {incr i} {
    for {set j [expr {[$box yMin] / 50000}]} {$j <= [$box yMax] / 50000} {incr j} {
      lappend keys "$layer,$i,$j"
    }
  }
  return $keys
}

proc find_shape {layer x y {x2 ""} {y2 ""}} {
  global buckets shapes
  if {$x2 == ""} {
    set x2 $x
    set y2 $y
  }
  set key "$layer,[expr {int($x) / 50000}],[expr {int($y) / 50000}]"
  if {![info exists buckets($key)]} {
    return ""
  }
  set best ""
  set best_width 1e18
  foreach id $buckets($key) {
    lassign $shapes($id) name x_min y_min x_max y_max width
    if {min($x, $x2) >= $x_min - 1 && max($x, $x2) <= $x_max + 1 && min($y, $y2) >= $y_min - 1
        && max($y, $y2) <= $y_max + 1 && $width < $best_width} {
      set best $id
      set best_width $width
    }
  }
  return $best
}

proc load_shapes {net} {
  global buckets shapes
  array unset buckets
  array unset shapes
  set id 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      incr id
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via != "NULL"} {
          set params [$via getViaParams]
          set cut [$params getCutLayer]
          set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
        } else {
          set via [$box getTechVia]
          set cut ""
          set cuts 0
          foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getType] == "CUT"} {
              set cut [$shape getTechLayer]
              incr cuts
            }
          }
        }
        set layer [$cut getName]
        set width $cuts

        # The metal of a via array carries the pieces between its own nodes.
        foreach metal [list [$cut getLowerLayer] [$cut getUpperLayer]] {
          incr id
          set shapes($id) [list [$metal getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [expr {min([$box getDX], [$box getDY])}]]
          foreach key [bucket_keys [$metal getName] $box] {
            lappend buckets($key) $id
          }
        }
        incr id
      } else {
        set layer [[$box getTechLayer] getName]
        set width [expr {min([$box getDX], [$box getDY])}]
      }
      set shapes($id) [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $width]
      foreach key [bucket_keys $layer $box] {
        lappend buckets($key) $id
      }
    }
  }
}

# GRID
set lane_drop [dict create]
if {$level == "turkana_cvl"} {
  foreach line [split [read_file $::env(LANE_FIGURES)] "\n"] {
    if {[regexp {^ir_drop_pct_(\S+) (\S+)} $line -> net_name value]} {
      dict set lane_drop $net_name $value
    }
  }
}
set lane_limit 0.0
if {$level == "turkana_cvl"} {
  regexp {ir_drop_pct\s*=\s*([0-9.]+)} [read_file $::env(LANE_LIMITS)] -> lane_limit
}

set em_worst [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rail_volts [expr {[$net getSigType] == "POWER" ? $volts : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $rail_volts

  # Sources
  set sources [list]
  set source_option [list]
  if {$level == "turkana_cvl"} {
    set vsrc [open $out/$net_name.vsrc w]
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          set pad [nearest_pad $x $y]
          if {[info exists ::env(SOURCE_PADS)] && [lsearch -exact $::env(SOURCE_PADS) [$pad getName]] < 0} {
            continue
          }
          lappend sources [list [$pad getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [dict get $pad_limit [[$pad getMaster] getName]]]
          puts $vsrc "[microns $x], [microns $y], [microns [expr {min([$box getDX], [$box getDY])}]], $rail_volts"
        }
      }
    }
    close $vsrc
    set source_option [list -vsrc $out/$net_name.vsrc]
    say "$net_name fed at [llength $sources] pads: [lmap source $sources {lindex $source 0}]"
  }

  analyze_power_grid -net $net_name {*}$source_option -voltage_file $out/$net_name.voltage.csv \
    -enable_em -em_outfile $out/$net_name.current.csv

  # Static drop
  set worst 0.0
  set worst_place ""
  foreach line [lrange [split [read_file $out/$net_name.voltage.csv] "\n"] 1 end] {
    if {$line == ""} {
      continue
    }
    lassign [split $line ,] inst pin layer x y pin_volts
    set drop [expr {abs($rail_volts - $pin_volts)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_place "$inst/$pin ($x, $y)"
    }
  }
  set drop_pct [expr {100.0 * $worst / $volts}]
  figure ir_drop_pct_$net_name [format %.4f $drop_pct]
  say [format "drop %s %.3f %% (limit %.1f %%), %.2f mV at %s" $net_name $drop_pct $drop_limit \
    [expr {$worst * 1e3}] $worst_place]
  if {$drop_pct > $drop_limit} {
    miss [format "%s drops %.3f %%, over the level's %.1f %%" $net_name $drop_pct $drop_limit]
  }
  if {[dict exists $lane_drop $net_name]} {
    set sum [expr {$drop_pct + [dict get $lane_drop $net_name]}]
    set sum_limit [expr {$drop_limit + $lane_limit}]
    figure ir_drop_pct_chip_$net_name [format %.4f $sum]
    say [format "drop %s with the lane's own %.3f %% (limit %.1f %%)" $net_name $sum $sum_limit]
    if {$sum > $sum_limit} {
      miss [format "%s drops %.3f %% through top and lane, over %.1f %%" $net_name $sum $sum_limit]
    }
  }

  # Electromigration
  # A via array's pieces are summed and its current shared among its cuts.
  load_shapes $net
  set via_current [dict create]
  set unmatched 0
  set unmatched_current 0.0
  set pad_current [dict create]
  foreach line [lrange [split [read_file $out/$net_name.current.csv] "\n"] 1 end] {
    if {$line == ""} {
      continue
    }
    lassign [split $line ,] layer_a x_a y_a layer_b x_b y_b current
    set x_a [expr {round($x_a * 1000)}]
    set y_a [expr {round($y_a * 1000)}]
    set x_b [expr {round($x_b * 1000)}]
    set y_b [expr {round($y_b * 1000)}]
    foreach source $sources {
      lassign $source pad x_min y_min x_max y_max
      set inside_a [expr {$x_a >= $x_min && $x_a <= $x_max && $y_a >= $y_min && $y_a <= $y_max}]
      set inside_b [expr {$x_b >= $x_min && $x_b <= $x_max && $y_b >= $y_min && $y_b <= $y_max}]
      if {$inside_a != $inside_b} {
        set sum [expr {[dict exists $pad_current $pad] ? [dict get $pad_current $pad] : 0.0}]
        dict set pad_current $pad [expr {$sum + $current}]
      }
    }
    if {$layer_a == $layer_b} {
      set id [find_shape $layer_a $x_a $y_a $x_b $y_b]
      if {$id == ""} {
        incr unmatched
        if {$current > $unmatched_current} {
          set unmatched_current $current
          set unmatched_place [list $layer_a $x_a $y_a]
        }
        continue
      }
      set ratio [expr {$current / ([microns [lindex $shapes($id) 5]] * [dict get $density $layer_a])}]
      set layer $layer_a
    } else {
      set lower [$tech findLayer $layer_a]
      if {[$lower getRoutingLevel] > [[$tech findLayer $layer_b] getRoutingLevel]} {
        set lower [$tech findLayer $layer_b]
      }
      set layer [[$lower getUpperLayer] getName]
      set id [find_shape $layer $x_a $y_a]
      if {$id == ""} {
        incr unmatched
        if {$current > $unmatched_current} {
          set unmatched_current $current
          set unmatched_place [list $layer $x_a $y_a]
        }
        continue
      }
      set sum [expr {[dict exists $via_current $id] ? [dict get $via_current $id] : 0.0}]
      dict set via_current $id [expr {$sum + $current}]
      continue
    }
    if {![dict exists $em_worst $net_name,$layer] || $ratio > [lindex [dict get $em_worst $net_name,$layer] 0]} {
      dict set em_worst $net_name,$layer [list $ratio $current [microns $x_a] [microns $y_a]]
    }
  }
  dict for {id current} $via_current {
    lassign $shapes($id) layer x_min y_min x_max y_max cuts
    set ratio [expr {$current / ($cuts * [dict get $density $layer])}]
    if {![dict exists $em_worst $net_name,$layer] || $ratio > [lindex [dict get $em_worst $net_name,$layer] 0]} {
      dict set em_worst $net_name,$layer [list $ratio $current [microns [expr {($x_min + $x_max) / 2}]] \
        [microns [expr {($y_min + $y_max) / 2}]]]
    }
  }
  # Pieces outside the net's own wires lie in the pins of pads, macros and
  # lanes, whose metal their makers rate.
  if {$unmatched > 0} {
    lassign $unmatched_place layer x y
    set owner "no cell"
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {![[$inst getMaster] isCore] && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin]
          && $y <= [$box yMax]} {
        set owner "[$inst getName] ([[$inst getMaster] getName])"
        break
      }
    }
    say [format "%s: %d pieces lie in cell pins, largest %.3f mA on %s at (%.2f, %.2f) in %s" $net_name \
      $unmatched [expr {$unmatched_current * 1e3}] $layer [microns $x] [microns $y] $owner]
  }

  # Supply pads
  foreach source $sources {
    set pad [lindex $source 0]
    set limit_ma [lindex $source 5]
    set current_ma [expr {[dict exists $pad_current $pad] ? [dict get $pad_current $pad] * 1e3 : 0.0}]
    set ratio [expr {$current_ma / $limit_ma}]
    figure pad_current_ma_$pad [format %.3f $current_ma]
    say [format "pad %s %s %.2f mA of %.0f mA (%.3f)" $net_name $pad $current_ma $limit_ma $ratio]
    if {$ratio > 1.0} {
      miss [format "pad %s carries %.2f mA, over its %.0f mA" $pad $current_ma $limit_ma]
    }
  }
}

# EM BY LAYER
foreach key [lsort [dict keys $em_worst]] {
  lassign [split $key ,] net_name layer
  lassign [dict get $em_worst $key] ratio current x y
  set unit [expr {[[$tech findLayer $layer] getType] == "CUT" ? "mA/cut" : "mA/um"}]
  figure em_ratio_${net_name}_$layer [format %.4f $ratio]
  say [format "em %s %-9s %.4f of %.1f %s, %.3f mA at (%.2f, %.2f)" $net_name $layer $ratio \
    [expr {[dict get $density $layer] * 1e3}] $unit [expr {$current * 1e3}] $x $y]
  if {$ratio > 1.0} {
    miss [format "%s on %s carries %.2f times its DC limit at (%.2f, %.2f)" $net_name $layer $ratio $x $y]
  }
}

figure seconds [expr {[clock seconds] - $start_time}]
close $figures
if {$misses > 0} {
  say "POWER GRID FAIL $level: $misses misses"
  close $report
  exit 1
}
say "POWER GRID PASS $level"
close $report
