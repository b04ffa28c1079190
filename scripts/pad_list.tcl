read_lef $::env(LEF_TECH)
read_lef $::env(LEF_STDCELL)
foreach lef $::env(LEF_MACROS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# PAD CELLS AND BOND PADS
# Corner cells and fillers are pad spacers and are left out. A bond pad is a
# cover cell with a pad pin.
set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    lappend pads $inst
  } elseif {$type eq "COVER" && [$master findMTerm pad] ne "NULL"} {
    lappend bond_pads $inst
  }
}

# PADS BY SIDE
# Each pad cell takes the side whose die edge is nearest, its bond pad the one
# that touches it, and its port the one whose pin lies on that bond pad.
foreach side {west south east north} {
  set by_side($side) {}
}
foreach pad $pads {
  set name [$pad getName]
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set edges [list [list west [expr {$x - [$die xMin]}]] [list south [expr {$y - [$die yMin]}]] \
    [list east [expr {[$die xMax] - $x}]] [list north [expr {[$die yMax] - $y}]]]
  set side [lindex [lsort -real -index 1 $edges] 0 0]

  set touching {}
  foreach bond $bond_pads {
    set bond_box [$bond getBBox]
    if {[$bond_box xMin] <= [$box xMax] && [$bond_box xMax] >= [$box xMin] &&
        [$bond_box yMin] <= [$box yMax] && [$bond_box yMax] >= [$box yMin]} {
      lappend touching $bond
    }
  }
  if {[llength $touching] != 1} {
    fail "$name touches [llength $touching] bond pads"
    continue
  }
  set bond_box [[lindex $touching 0] getBBox]
  set bond_x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0}]
  set bond_y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0}]

  set ports {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        if {$pin_x > [$bond_box xMin] && $pin_x < [$bond_box xMax] &&
            $pin_y > [$bond_box yMin] && $pin_y < [$bond_box yMax]} {
          lappend ports $bterm
        }
      }
    }
  }
  if {[llength $ports] != 1} {
    fail "the bond pad of $name carries [llength $ports] port pins"
    continue
  }
  set port [lindex $ports 0]
  set net [$port getNet]
  set bond_iterm [[lindex $touching 0] findITerm pad]
  if {[$bond_iterm getNet] ne $net} {
    fail "the bond pad of $name is not on net [$net getName] of its port"
  }

  # Signal pads must join their port through their own pad pin. A supply pad
  # belongs to the core or the I/O supply by the rail pin that its port net
  # reaches.
  set cell [[$pad getMaster] getName]
  set signal [$port getName]
  if {[[$pad getMaster] getType] eq "PAD_POWER"} {
    set direction [string tolower [$port getSigType]]
    set supply ""
    foreach iterm [$pad getITerms] {
      if {[$iterm getNet] eq $net} {
        set supply [dict get {vdd core vss core iovdd I/O iovss I/O} [[$iterm getMTerm] getName]]
      }
    }
    if {$supply eq ""} {
      fail "supply pad $name has no rail pin on net [$net getName]"
    }
  } else {
    set direction [string tolower [$port getIoType]]
    set supply I/O
    if {[[$pad findITerm pad] getNet] ne $net} {
      fail "pad $name is not on net [$net getName] of the port on its bond pad"
    }
  }
  set drive -
  if {[regexp {([0-9]+)mA$} $cell -> milliamps]} {
    set drive "$milliamps mA"
  }

  lappend by_side($side) [list $bond_x $bond_y $signal $cell $direction $drive $supply]
}

# PIN NUMBERS
# Seen from the top, pin 1 is the first pin of the west side at its north end,
# and numbers run counter-clockwise: west side north to south, south side west
# to east, east side south to north, north side east to west.
set rows {}
set pin 0
foreach {side index order} {west 1 -decreasing south 0 -increasing east 1 -increasing north 0 -decreasing} {
  if {[llength $by_side($side)] != 18} {
    fail "$side side has [llength $by_side($side)] pads, the package 18 pins a side"
  }
  foreach pad [lsort -real -index $index $order $by_side($side)] {
    lassign $pad bond_x bond_y signal cell direction drive supply
    incr pin
    lappend rows [list $pin $side $signal $cell $direction $drive $supply \
      [format %.2f [expr {($bond_x - $centre_x) / $micron}]] \
      [format %.2f [expr {($bond_y - $centre_y) / $micron}]]]
  }
}
if {$pin != 72} {
  fail "$pin pads found, the package has 72 pins"
}
if {$failures} {
  exit 1
}

# CSV FOR THE DIAGRAM
set out $::env(OUT_DIR)
set csv [open $out/pads.csv w]
puts $csv "pin,side,signal,cell,direction,drive,supply,x,y"
foreach row $rows {
  puts $csv [join $row ,]
}
close $csv
set csv [open $out/die.csv w]
puts $csv "width,height"
puts $csv [format "%.3f,%.3f" [expr {([$die xMax] - [$die xMin]) / $micron}] \
  [expr {([$die yMax] - [$die yMin]) / $micron}]]
close $csv

# RST TABLES
set rst [open $out/pads_table.rst w]
puts $rst ".. Generated by scripts/pad_list.tcl from the routed chip (make pads-doc). Do not edit."
puts $rst ""
puts $rst ".. csv-table:: Pads by package pin (bond pad centres from the die centre)"
puts $rst "   :header: \"Pin\", \"Side\", \"Signal\", \"Pad cell\", \"Direction\", \"Drive\", \"Supply\", \"x (um)\", \"y (um)\""
puts $rst "   :widths: 5, 7, 14, 22, 9, 7, 7, 9, 9"
puts $rst ""
foreach row $rows {
  lassign $row pin side signal cell direction drive supply x y
  puts $rst "   $pin, $side, ``$signal``, ``$cell``, $direction, $drive, $supply, $x, $y"
}
puts $rst ""

puts $rst ".. csv-table:: Supply pads by side (package pins)"
puts $rst "   :header: \"Side\", \"VDD\", \"VSS\", \"IOVDD\", \"IOVSS\""
puts $rst ""
foreach side {west south east north} {
  set line "   $side"
  foreach supply {VDD VSS IOVDD IOVSS} {
    set pins {}
    foreach row $rows {
      if {[lindex $row 1] eq $side && [lindex $row 2] eq $supply} {
        lappend pins [lindex $row 0]
      }
    }
    if {$pins eq {}} {
      set pins none
    }
    append line ", \"[join $pins {, }]\""
  }
  puts $rst $line
}
close $rst

# SUMMARY
foreach row $rows {
  dict incr count "[lindex $row 4] [lindex $row 5]"
}
puts "pads: [llength $rows]"
dict for {kind number} $count {
  puts "  $kind: $number"
}
foreach side {west south east north} {
  set first [lindex [lsearch -all -inline -index 1 $rows $side] 0 0]
  set last [lindex [lsearch -all -inline -index 1 $rows $side] end 0]
  puts "$side: pins $first to $last"
}
