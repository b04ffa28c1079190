set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [ord::microns_to_dbu 3.78]
set site_width [ord::microns_to_dbu 0.48]

# MIX
set mix {}
foreach {name count} $::env(SPARE_MIX) {
  set master [$db findMaster $name]
  if {$master == "NULL"} {
    error "spare type $name is not in the library"
  }
  lappend mix $master $count
}
set tie_master [$db findMaster sg13g2_tielo]

# KEEP-OUTS
# Islands stay clear of every macro, and of the channel below each SRAM, where
# the router brings its pins in. Macros closer than two keep-outs leave no room
# between them, so the gaps between the lanes stay free as well.
set keepout [ord::microns_to_dbu $::env(SPARE_KEEPOUT)]
set channel [ord::microns_to_dbu $::env(SPARE_CHANNEL)]
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $keepout}]
  set y0 [expr {[$box yMin] - $keepout}]
  set x1 [expr {[$box xMax] + $keepout}]
  set y1 [expr {[$box yMax] + $keepout}]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    set y0 [expr {$y0 - $channel}]
  }
  lappend blocked [list $x0 $y0 $x1 $y1]
}

proc spare_overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# ISLAND SIZE
# An island is two rows high, its cells abutted in the order of the mix.
set island_width 0
set tie_count 0
set loads 0
foreach {master count} $mix {
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" && [$mterm getName] != "CLK"} {
      incr inputs
    }
  }
  incr loads [expr {$inputs * $count}]
  incr island_width [expr {[$master getWidth] * $count}]
}
set tie_count [expr {($loads + 7) / 8}]
incr island_width [expr {[$tie_master getWidth] * $tie_count}]
set island_width [expr {($island_width / 2 + $site_width - 1) / $site_width * $site_width}]
set island_height [expr {2 * $row_height}]

# GRID
# Points lie on a regular pitch over the core, and at half pitch where the
# control logic has at least SPARE_DENSE_CELLS cells within half a pitch.
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set half [expr {$pitch / 2}]
set dense_patterns $::env(SPARE_DENSE)
set control {}
foreach inst [$block getInsts] {
  foreach pattern $dense_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend control [$inst getLocation]
      break
    }
  }
}

proc spare_control_cells {x y reach points} {
  set count 0
  foreach point $points {
    lassign $point px py
    if {abs($px - $x) <= $reach && abs($py - $y) <= $reach} {
      incr count
    }
  }
  return $count
}

set points {}
set columns [expr {([$core xMax] - [$core xMin]) / $half}]
set rows [expr {([$core yMax] - [$core yMin]) / $half}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x [expr {[$core xMin] + $i * $half + $half / 2}]
    set y [expr {[$core yMin] + $j * $half + $half / 2}]
    set regular [expr {$i % 2 == 1 && $j % 2 == 1}]
    if {!$regular && ($dense_patterns == "" ||
        [spare_control_cells $x $y $half $control] < $::env(SPARE_DENSE_CELLS))} {
      continue
    }
    set x0 [expr {[$core xMin] + ($x - $island_width / 2 - [$core xMin]) / $site_width * $site_width}]
    set y0 [expr {[$core yMin] + ($y - $row_height - [$core yMin]) / $row_height * $row_height}]
    set x1 [expr {$x0 + $island_width}]
    set y1 [expr {$y0 + $island_height}]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      continue
    }
    if {[spare_overlaps $x0 $y0 $x1 $y1 $blocked]} {
      continue
    }
    lappend points [list $x0 $y0]
  }
}

# ISLANDS
# Every input is tied low through tie cells of at most eight loads, outputs
# stay open. A spare flop is held in reset and hangs on the core clock, so the
# tree balances it now and a later metal change adds no sink to the tree.
# SPARE_CLOCK names the clock's source, a port or an instance pin.
set clock_net NULL
if {[regexp {^(.+)/([^/]+)$} $::env(SPARE_CLOCK) -> clock_inst clock_pin]} {
  set clock_iterm [[$block findInst $clock_inst] findITerm $clock_pin]
  set clock_net [$clock_iterm getNet]
} elseif {[set clock_port [$block findBTerm $::env(SPARE_CLOCK)]] != "NULL"} {
  set clock_net [$clock_port getNet]
}
if {$clock_net == "NULL"} {
  error "no clock net at $::env(SPARE_CLOCK) for the spare flops"
}
set report [open $::env(OUT_SPARES) w]
set island 0
foreach point $points {
  lassign $point x0 y0
  set prefix [format "spare_%03d" $island]
  set cells {}
  set index 0
  foreach {master count} $mix {
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [odb::dbInst_create $block $master [format "%s_%02d" $prefix $index]]
      incr index
    }
  }
  set ties {}
  for {set n 0} {$n < $tie_count} {incr n} {
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_$n"]
    set net [odb::dbNet_create $block "${prefix}_lo_$n"]
    [$tie findITerm L_LO] connect $net
    lappend ties $tie
    lappend cells $tie
  }
  set tie_loads 0
  foreach inst $cells {
    if {[$inst getMaster] == $tie_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] != "SIGNAL" || [$mterm getIoType] != "INPUT"} {
        continue
      }
      if {[$mterm getName] == "CLK"} {
        $iterm connect $clock_net
        continue
      }
      $iterm connect [$block findNet "${prefix}_lo_[expr {$tie_loads / 8}]"]
      incr tie_loads
    }
  }

  # Cells fill the lower row of the island first, then the upper one.
  set x $x0
  set y $y0
  foreach inst $cells {
    if {$y == $y0 && $x + [[$inst getMaster] getWidth] > $x0 + $island_width} {
      set x $x0
      set y [expr {$y0 + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts $report [format "%s %s %.2f %.2f %d" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $island]
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  foreach inst $cells {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  incr island
}
close $report
global_connect
set per_island 0
foreach {master count} $mix {
  incr per_island $count
}
puts [format "spares: %d islands of %d cells and %d tie cells" $island $per_island $tie_count]
