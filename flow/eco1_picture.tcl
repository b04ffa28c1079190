read_lef $::env(LEF_TECH)
read_lef $::env(LEF_STDCELL)
foreach lef $::env(LEF_MACROS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# The picture is cut to the region of the patch's cells, with a margin of
# 40 um.
set block [ord::get_db_block]
set patch {}
set record [open $::env(PATCH_CELLS)]
foreach line [split [string trim [read $record]] "\n"] {
  set inst [$block findInst [lindex $line 0]]
  if {$inst == "NULL"} {
    error "patch cell [lindex $line 0] not found"
  }
  lappend patch $inst
}
close $record
set margin [ord::microns_to_dbu 40]
set box [[lindex $patch 0] getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
foreach inst $patch {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  ord::dbu_to_microns $value
}]
puts "patch: [llength $patch] cells in [join $area { }] um"

gui::set_display_controls "Layers/*" visible false
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells" visible true
save_image -area $area -resolution $::env(RESOLUTION) $::env(OUT_PNG)
