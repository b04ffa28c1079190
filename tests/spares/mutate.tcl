# Writes a copy of a level's database, and its netlist, with one fault among
# its spare cells, so that each spare check can be seen to fail on it.
#   FAULT=island|float|tie|mix|clock|chain LEVEL=... IN_DB=... OUT_DB=... [OUT_NETLIST=...]
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(IN_DB)
source $::env(FLOW_DIR)/nets.tcl
source [file join [file dirname [info script]] ../../scripts/spares.tcl]
set block [ord::get_db_block]
set islands [spare_islands $block]
if {[dict size $islands] == 0} {
  error "no spare cells in $::env(IN_DB)"
}

# The flow marks spares do-not-touch, which would stop every edit here.
dict for {island parts} $islands {
  foreach inst [concat [dict get $parts cells] [dict get $parts ties]] {
    $inst setDoNotTouch 0
  }
}

proc spares_of {master} {
  set found {}
  dict for {island parts} $::islands {
    foreach inst [dict get $parts cells] {
      if {[[$inst getMaster] getName] == $master} {
        lappend found $inst
      }
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

switch $::env(FAULT) {
  island {
    # The island whose loss widens the spread most goes, tie cells and all.
    lassign [spare_area $block $::env(LEVEL)] rows
    set centres [spare_centres $islands]
    set best ""
    dict for {island centre} $centres {
      lassign [spare_spread $rows [dict values [dict remove $centres $island]]] spread
      if {$best == "" || $spread > $widest} {
        set best $island
        set widest $spread
      }
    }
    puts "island: without island $best the spread is [um $widest] um"
    set parts [dict get $islands $best]
    foreach inst [concat [dict get $parts cells] [dict get $parts ties]] {
      odb::dbInst_destroy $inst
    }
    set nets [lmap net [$block getNets] {expr {[regexp "^spare_${best}_(lo|hi)_" [$net getName]] ? $net : [continue]}}]
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    puts "island: island $best removed"
  }
  float {
    # The first inverter loses its input net.
    set inst [lindex [spares_of sg13g2_inv_1] 0]
    [$inst findITerm A] disconnect
    puts "float: [$inst getName]/A left unconnected"
  }
  tie {
    # The tie net with the most loads takes inputs of inverters of other
    # islands until it has nine.
    set fullest NULL
    foreach net [$block getNets] {
      if {[regexp {^spare_\d{3}_lo_\d+$} [$net getName]] &&
          ($fullest == "NULL" || [llength [$net getITerms]] > [llength [$fullest getITerms]])} {
        set fullest $net
      }
    }
    set island [lindex [split [$fullest getName] _] 1]
    foreach inst [lreverse [spares_of sg13g2_inv_1]] {
      if {[llength [$fullest getITerms]] > 9} {
        break
      }
      if {[spare_island [$inst getName]] != $island} {
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $fullest
        puts "tie: [$inst getName]/A moved onto [$fullest getName]"
      }
    }
    puts "tie: [$fullest getName] has [expr {[llength [$fullest getITerms]] - 1}] loads"
  }
  mix {
    # The first island loses one inverter.
    set inst [lindex [spares_of sg13g2_inv_1] 0]
    puts "mix: [$inst getName] removed"
    odb::dbInst_destroy $inst
  }
  clock {
    # The first spare flop is clocked from the scan enable net.
    set inst [lindex [spares_of sg13g2_sdfrbpq_1] 0]
    set net [net_of $::env(SCAN_ENABLE_NET)]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $net
    puts "clock: [$inst getName]/CLK moved onto [$net getName]"
  }
  chain {
    # The first spare flop is put into a chain ahead of the first scan flop,
    # by name, whose scan input comes from another flop.
    set spare [lindex [spares_of sg13g2_sdfrbpq_1] 0]
    set names [lsort [lmap inst [$block getInsts] {
      expr {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && [spare_island [$inst getName]] == "" ?
            [$inst getName] : [continue]}
    }]]
    foreach name $names {
      set flop [$block findInst $name]
      set net [[$flop findITerm SCD] getNet]
      if {$net == "NULL"} {
        continue
      }
      set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
      if {[llength $driver] == 1 && [string match sg13g2_sdfrbp* [[[lindex $driver 0] getMaster] getName]]} {
        set link [odb::dbNet_create $block spare_chain_link]
        [$spare findITerm SCD] disconnect
        [$spare findITerm SCD] connect $net
        [$spare findITerm Q] connect $link
        [$flop findITerm SCD] disconnect
        [$flop findITerm SCD] connect $link
        puts "chain: [$spare getName] put ahead of $name"
        break
      }
    }
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(OUT_DB)
if {[info exists ::env(OUT_NETLIST)]} {
  write_verilog $::env(OUT_NETLIST)
}
