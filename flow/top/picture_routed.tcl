read_lef $::env(LEF_TECH)
read_lef $::env(LEF_STDCELL)
foreach lef $::env(LEF_MACROS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# Signal routing on Metal2 to Metal5 and the clock nets are shown over the
# placement, and the grid above them is left out.
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells" visible true
save_image -resolution $::env(RESOLUTION) $::env(OUT_PNG)
