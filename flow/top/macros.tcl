# MACRO PLACEMENT
# The macros block Metal1 to Metal4 and have all their pins on the lower long
# edge, so every one is a horizontal strip in R0 with its pins facing the
# logic below it. Corners are snapped to the Metal2 pitch and the row height.
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Sizes come from the masters, so that a new outline of the lane or a memory
# moves the columns with it.
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# PING BUFFERS
# The west column holds the ping buffers in element order from south to north,
# each above its access channel. The front-end capture logic takes the lowest
# 150 um, next to the FE-A and FE-B pads.
set buffers [lsort -dictionary [lmap cell [get_cells -hierarchical \
  -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] {get_full_name $cell}]]
set buffer_height [lindex [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] 1]
set x [snap [expr {$core_left + 10}] 0.48]
set y [expr {$core_bottom + 150}]
foreach buffer $buffers {
  place_macro -macro_name $buffer -location [list $x [snap $y 3.78]] \
    -orientation R0 -exact
  set y [expr {$y + $buffer_height + 120}]
}

# SCRATCH
# The fitter scratch sits in the north-west corner; the fitter fills the band
# between it and the top ping buffer.
set scratch [get_full_name [get_cells -hierarchical \
  -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"]]
set scratch_height [lindex [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] 1]
place_macro -macro_name $scratch \
  -location [list $x [snap [expr {$core_top - 10 - $scratch_height}] 3.78]] \
  -orientation R0 -exact

# LANES
# The lanes stack in the east column with 70 um gaps, their pins on the west
# edge facing the spine. The gaps carry the host-in and east pad wires.
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == cvl_lane"] {
  get_full_name $cell
}]]
lassign [master_size cvl_lane] lane_width lane_height
set stack [expr {[llength $lanes] * $lane_height + ([llength $lanes] - 1) * 70}]
set x [snap [expr {$core_right - 10 - $lane_width}] 0.48]
set y [expr {$core_bottom + ($core_top - $core_bottom - $stack) / 2}]
foreach lane $lanes {
  place_macro -macro_name $lane -location [list $x [snap $y 3.78]] \
    -orientation R0 -exact
  set y [expr {$y + $lane_height + 70}]
}

foreach macro [concat $buffers $scratch $lanes] {
  set_dont_touch [get_cells $macro]
}
