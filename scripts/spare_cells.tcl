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

# CLOCK
# A spare flop's clock comes from the level's clock root through the tree's
# buffers and inverters alone.
set clock_root [required_net $::env(SPARE_CLOCK)]

proc clock_root_of {net} {
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    if {$net == $::clock_root} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL" || [cell_class $driver] != "repeater"} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# TIES
# Every input but a spare flop's clock sits on the net of a tie-low cell,
# which has at most eight loads. Outputs have no net, so no spare is in use.
set tie_limit 8
set inputs 0
set clocked 0
set tie_nets [dict create]
dict for {island parts} $islands {
  foreach inst [dict get $parts cells] {
    set name [$inst getName]
    set flop [expr {[cell_class $inst] == "flop"}]
    foreach iterm [$inst getITerms] {
      set term [$iterm getMTerm]
      if {[$term getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$term getName]
      set net [$iterm getNet]
      if {[$term getIoType] == "OUTPUT"} {
        if {$net != "NULL"} {
          fault "spare $name/$pin drives [plain [$net getName]]"
        }
        continue
      }
      if {$net == "NULL"} {
        fault "spare $name/$pin is floating"
        continue
      }
      if {$flop && $pin == "CLK"} {
        if {[clock_root_of $net]} {
          incr clocked
        } else {
          fault "spare $name/$pin is not clocked from $::env(SPARE_CLOCK)"
        }
        continue
      }
      incr inputs
      set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}]
      set ports [llength [$net getBTerms]]
      if {[llength $drivers] != 1 || $ports > 0} {
        fault "spare $name/$pin is on [plain [$net getName]], which no tie cell alone drives"
        continue
      }
      set tie [lindex $drivers 0]
      set tie_master [[$tie getMaster] getName]
      if {$tie_master != "sg13g2_tielo"} {
        fault "spare $name/$pin is on [plain [$net getName]], driven by [plain [$tie getName]] ($tie_master), not tied low"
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
    fault "tie cell [plain [$tie getName]] drives $loads loads, more than $tie_limit"
  }
}
say "spare inputs: $inputs on [dict size $tie_nets] tie-low nets of at most $most loads (limit $tie_limit),\
  $clocked flop clocks from $::env(SPARE_CLOCK)"

close $report
if {$faults > 0} {
  puts "spare cell check of $::env(DESIGN): $faults faults"
  exit 1
}
puts "spare cell check of $::env(DESIGN): passed"
