source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(IN_DB)
source [file join [file dirname [info script]] .. spares.tcl]
set block [ord::get_db_block]
set level $::env(LEVEL)

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

set out [open $::env(OUT_FILE) w]

# LANES IN THE CHIP
# A lane's spares lie in every lane instance, moved by the instance's place.
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] == "cvl_lane"} {
    set box [$inst getBBox]
    puts $out "# lane [$inst getName] at [um [$box xMin]] [um [$box yMin]] [$inst getOrient]"
  }
}

# SPARES
set count 0
dict for {island parts} [lsort -stride 2 -index 0 [spare_islands $block]] {
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
      [concat [dict get $parts cells] [dict get $parts ties]]] {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      error "spare [$inst getName] is not placed"
    }
    if {[spare_tie [$inst getName]]} {
      set state tie
    } elseif {[spare_used [$inst getName]]} {
      set state $::env(SPARE_CHANGE)
    } else {
      set state free
    }
    puts $out [format "%s %s %s %s %s %s %s %s" [$inst getName] [[$inst getMaster] getName] \
      [um [$box xMin]] [um [$box yMin]] [$inst getOrient] $level $island $state]
    incr count
  }
}
close $out
if {$count == 0} {
  error "no spare cells in $::env(IN_DB)"
}
puts "spare cells of $level: $count with their tie cells"
