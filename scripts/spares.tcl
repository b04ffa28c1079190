# Spare cells of a level, counted against the plan and measured for spread.
# The caller defines say and fault.

# NAMES
# spare_<island>_<index> is a spare cell and spare_<island>_tie_<k> one of
# its tie cells. A lane's spares seen from the chip carry the lane's name in
# front.
proc spare_island {name} {
  if {[regexp {(?:^|/)spare_(\d{3})_(?:\d{2}|tie_\d+)$} $name -> island]} {
    return $island
  }
  return ""
}

proc spare_tie {name} {
  return [regexp {(?:^|/)spare_\d{3}_tie_\d+$} $name]
}

# USED SPARES
# A metal-only change lists the spares it used (SPARE_USED, one per line with
# the instance first). They keep their place and clock and leave the checks
# of free spares; every other spare must still be free.
proc spare_used {name} {
  if {![info exists ::spare_used_names]} {
    set ::spare_used_names [dict create]
    if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) != ""} {
      set file [open $::env(SPARE_USED)]
      foreach line [split [read $file] "\n"] {
        set words [regexp -inline -all {\S+} $line]
        if {[llength $words] > 0 && ![string match #* [lindex $words 0]]} {
          if {[spare_island [lindex $words 0]] == ""} {
            error "SPARE_USED names [lindex $words 0], which is not a spare"
          }
          dict set ::spare_used_names [lindex $words 0] 1
        }
      }
      close $file
    }
  }
  return [dict exists $::spare_used_names [string map {\\ ""} $name]]
}

# PLAN
proc spare_plan {} {
  foreach name {SPARE_MIX SPARE_ISLANDS SPARE_SPREAD} {
    if {![info exists ::env($name)] || [string trim $::env($name)] == ""} {
      error "$name is not set"
    }
  }
  set mix [string map {, " "} $::env(SPARE_MIX)]
  if {[llength $mix] == 0 || [llength $mix] % 2} {
    error "SPARE_MIX is not pairs of master and count: $::env(SPARE_MIX)"
  }
  foreach {master count} $mix {
    if {![string is integer -strict $count] || $count < 1} {
      error "SPARE_MIX gives $master the count $count"
    }
  }
  if {![string is integer -strict $::env(SPARE_ISLANDS)]} {
    error "SPARE_ISLANDS is not a count: $::env(SPARE_ISLANDS)"
  }
  if {![string is double -strict $::env(SPARE_SPREAD)]} {
    error "SPARE_SPREAD is not a distance in um: $::env(SPARE_SPREAD)"
  }
  return [list $mix $::env(SPARE_ISLANDS) $::env(SPARE_SPREAD)]
}

# SPARES BY ISLAND
# Island number to its cells, tie cells apart.
proc spare_islands {block} {
  set islands [dict create]
  foreach inst [$block getInsts] {
    set island [spare_island [$inst getName]]
    if {$island == ""} {
      continue
    }
    if {![dict exists $islands $island]} {
      dict set islands $island [dict create cells {} ties {}]
    }
    dict with islands $island {
      if {[spare_tie [$inst getName]]} {
        lappend ties $inst
      } else {
        lappend cells $inst
      }
    }
  }
  return $islands
}

# Island number to the mean of its cells' centres.
proc spare_centres {islands} {
  set centres [dict create]
  dict for {island parts} $islands {
    set cells [dict get $parts cells]
    if {[llength $cells] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach inst $cells {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    dict set centres $island [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
  }
  return $centres
}

# STANDARD-CELL AREA
# At the top the spine lies between the east edge of the SRAM column and the
# west edge of the lane column. In the lane it is the rows below the bank.
# Each row gives the y and the first and last x of its site centres in the
# area, and the site pitch, in database units.
proc spare_area {block level} {
  set srams {}
  set lanes {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_* $master]} {
      lappend srams [$inst getBBox]
    } elseif {$master == "cvl_lane"} {
      lappend lanes [$inst getBBox]
    }
  }
  if {[llength $srams] == 0} {
    error "no SRAM in the $level database"
  }
  set west -1
  set east -1
  set top -1
  if {$level == "cvl_lane"} {
    set top [tcl::mathfunc::min {*}[lmap box $srams {$box yMin}]]
  } else {
    if {[llength $lanes] == 0} {
      error "no lane in the $level database"
    }
    set east [tcl::mathfunc::min {*}[lmap box $lanes {$box xMin}]]
    set west [tcl::mathfunc::max {*}[lmap box $srams {expr {[$box xMax] < $east ? [$box xMax] : [continue]}}]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pitch [$row getSpacing]
    set width [[$row getSite] getWidth]
    if {$top >= 0 && [$box yMax] > $top} {
      continue
    }
    set first [$box xMin]
    set last [expr {[$box xMax] - $width}]
    if {$west >= 0 && $first < $west} {
      set first [expr {$first + (($west - $first + $pitch - 1) / $pitch) * $pitch}]
    }
    if {$east >= 0 && $last + $width > $east} {
      set last [expr {$last - (($last + $width - $east + $pitch - 1) / $pitch) * $pitch}]
    }
    if {$last < $first} {
      continue
    }
    set half [expr {$width / 2}]
    lappend rows [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {$first + $half}] [expr {$last + $half}] $pitch]
  }
  if {[llength $rows] == 0} {
    error "no standard-cell row in the area of $level"
  }
  return [list $rows $west $east $top]
}

# SPREAD
# The largest Manhattan distance from a site centre of the area to the
# nearest of the points. Along a row that distance is the lower envelope of
# V shapes of slope one, so its maximum lies at a row end or where the
# falling side of one point meets the rising side of the next. Points that
# are nowhere nearest on the row are dropped first.
proc spare_spread {rows points} {
  set worst -1
  set place {}
  set points [lsort -integer -index 0 $points]
  foreach row $rows {
    lassign $row y first last pitch
    set near {}
    foreach point $points {
      lassign $point x point_y
      set offset [expr {abs($y - $point_y)}]
      if {[llength $near] > 0} {
        lassign [lindex $near end] previous_x previous_offset
        if {$offset >= $previous_offset + $x - $previous_x} {
          continue
        }
      }
      while {[llength $near] > 0} {
        lassign [lindex $near end] previous_x previous_offset
        if {$previous_offset < $offset + $x - $previous_x} {
          break
        }
        set near [lrange $near 0 end-1]
      }
      lappend near [list $x $offset]
    }
    set candidates [list $first $last]
    foreach left [lrange $near 0 end-1] right [lrange $near 1 end] {
      lassign $left left_x left_offset
      lassign $right right_x right_offset
      set meet [expr {($left_x + $right_x + $right_offset - $left_offset) / 2}]
      set site [expr {$first + (($meet - $first) / $pitch) * $pitch}]
      foreach x [list $site [expr {$site + $pitch}]] {
        if {$x > $first && $x < $last} {
          lappend candidates $x
        }
      }
    }
    foreach x $candidates {
      set distance -1
      foreach point $near {
        lassign $point point_x offset
        set here [expr {abs($x - $point_x) + $offset}]
        if {$distance < 0 || $here < $distance} {
          set distance $here
        }
      }
      if {$distance > $worst} {
        set worst $distance
        set place [list $x $y]
      }
    }
  }
  return [list $worst $place]
}

proc um {value} {
  return [format %.1f [ord::dbu_to_microns $value]]
}

# CHECK
# Counts by type, islands and their mix, and the spread of each type, each
# against the plan. Returns the islands for further checks.
proc check_spares {block level} {
  lassign [spare_plan] mix planned_islands planned_spread
  set wanted [dict create]
  foreach {master count} $mix {
    dict incr wanted $master $count
  }
  set islands [spare_islands $block]

  # Counts
  set counts [dict create]
  set ties 0
  set wrong {}
  set centres [spare_centres $islands]
  dict for {island parts} $islands {
    set held [dict create]
    foreach inst [dict get $parts cells] {
      set master [[$inst getMaster] getName]
      dict incr held $master
      dict incr counts $master
    }
    incr ties [llength [dict get $parts ties]]
    set differs {}
    foreach master [lsort -unique [concat [dict keys $wanted] [dict keys $held]]] {
      set have [expr {[dict exists $held $master] ? [dict get $held $master] : 0}]
      set want [expr {[dict exists $wanted $master] ? [dict get $wanted $master] : 0}]
      if {$have != $want} {
        lappend differs "$master $have of $want"
      }
    }
    if {[llength $differs] > 0} {
      lappend wrong "island $island: [join $differs {, }]"
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  say "spare cells of $level: $total in [dict size $islands] islands, with $ties tie cells (plan: $planned_islands islands)"
  say [format "  %-18s %6s %6s %8s %10s" type cells islands "spread" "plan"]
  if {[dict size $islands] != $planned_islands} {
    fault "[dict size $islands] spare islands in $level, the plan has $planned_islands"
  }
  foreach line [lrange $wrong 0 9] {
    fault "spare $line, against the mix"
  }
  if {[llength $wrong] > 10} {
    fault "[expr {[llength $wrong] - 10}] more islands off the mix"
  }

  # Spread by type
  lassign [spare_area $block $level] rows west east top
  set sites 0
  foreach row $rows {
    lassign $row y first last pitch
    incr sites [expr {($last - $first) / $pitch + 1}]
  }
  if {$level == "cvl_lane"} {
    say "  area: $sites sites on [llength $rows] rows below the bank (y < [um $top] um)"
  } else {
    say "  area: $sites sites on [llength $rows] rows of the spine (x [um $west] to [um $east] um)"
  }
  set measured [dict create]
  set beyond [dict create]
  foreach master [lsort -unique [concat [dict keys $wanted] [dict keys $counts]]] {
    set holding {}
    dict for {island parts} $islands {
      foreach inst [dict get $parts cells] {
        if {[[$inst getMaster] getName] == $master} {
          lappend holding $island
          break
        }
      }
    }
    set count [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {![dict exists $wanted $master]} {
      fault "spare type $master is not in the mix ($count cells)"
      continue
    }
    if {[llength $holding] == 0} {
      fault "no spare $master in $level"
      continue
    }
    if {![dict exists $measured $holding]} {
      dict set measured $holding [spare_spread $rows [lmap island $holding {dict get $centres $island}]]
    }
    lassign [dict get $measured $holding] spread place
    say [format "  %-18s %6d %6d %7s um %7s um" $master $count [llength $holding] [um $spread] $planned_spread]
    if {[ord::dbu_to_microns $spread] > $planned_spread} {
      dict lappend beyond [list $spread $place] $master
    }
  }
  dict for {found masters} $beyond {
    lassign $found spread place
    fault "spare [join $masters {, }] in $level: [um $spread] um from the site at\
      ([um [lindex $place 0]], [um [lindex $place 1]]) um to the nearest island, the plan allows $planned_spread um"
  }
  return $islands
}

# PINS
# Every input but a spare flop's clock sits on the net of a tie-low cell,
# which has at most eight loads. A spare flop's clock comes from the level's
# clock root (SPARE_CLOCK) through the tree's buffers and inverters alone.
# Outputs have no net, so no spare is in use.
proc spare_clock_root {net root} {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    if {$net == $root} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc check_spare_pins {islands} {
  if {![info exists ::env(SPARE_CLOCK)]} {
    error "SPARE_CLOCK is not set"
  }
  set root [net_of $::env(SPARE_CLOCK)]
  if {$root == "NULL"} {
    error "no clock net at $::env(SPARE_CLOCK)"
  }
  set tie_limit 8
  set inputs 0
  set clocked 0
  set used 0
  set tie_nets [dict create]
  dict for {island parts} $islands {
    foreach inst [dict get $parts cells] {
      set name [$inst getName]
      set master [$inst getMaster]
      set flop [expr {[$master isSequential] && [$master findMTerm CLK] != "NULL"}]
      set in_use [spare_used $name]
      if {$in_use} {
        incr used
      }
      foreach iterm [$inst getITerms] {
        set term [$iterm getMTerm]
        if {[$term getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$term getName]
        set net [$iterm getNet]
        if {[$term getIoType] == "OUTPUT"} {
          if {$net != "NULL" && !$in_use} {
            fault "spare $name/$pin drives [string map {\\ ""} [$net getName]]"
          } elseif {$net == "NULL" && $in_use} {
            fault "used spare $name/$pin drives nothing"
          }
          continue
        }
        if {$net == "NULL"} {
          fault "spare $name/$pin is floating"
          continue
        }
        if {$flop && $pin == "CLK"} {
          if {[spare_clock_root $net $root]} {
            incr clocked
          } else {
            fault "spare $name/$pin is not clocked from $::env(SPARE_CLOCK)"
          }
          continue
        }
        if {$in_use} {
          continue
        }
        incr inputs
        set net_name [string map {\\ ""} [$net getName]]
        set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}]
        if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
          fault "spare $name/$pin is on $net_name, which no tie cell alone drives"
          continue
        }
        set tie [lindex $drivers 0]
        set tie_master [[$tie getMaster] getName]
        if {$tie_master != "sg13g2_tielo"} {
          fault "spare $name/$pin is on $net_name, driven by [string map {\\ ""} [$tie getName]] ($tie_master),\
            not tied low"
          continue
        }
        dict set tie_nets $net $tie
      }
    }
  }
  set most 0
  dict for {net tie} $tie_nets {
    set loads [expr {[llength [$net getITerms]] - 1}]
    set most [expr {max($most, $loads)}]
    if {$loads > $tie_limit} {
      fault "tie cell [$tie getName] drives $loads loads, more than $tie_limit"
    }
  }
  say "spare inputs: $inputs on [dict size $tie_nets] tie-low nets of at most $most loads (limit $tie_limit),\
    $clocked flop clocks from $::env(SPARE_CLOCK), $used spares in use"
}
