read_lef $::env(LEF_TECH)
read_lef $::env(LEF_STDCELL)
foreach lef $::env(LEF_MACROS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# Spare islands in yellow over the placed cells.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells" visible true
select -type Inst -name spare_* -highlight 0
save_image -resolution $::env(RESOLUTION) $::env(OUT_PNG)
