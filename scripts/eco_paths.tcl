source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
puts "paths of the patch, mode $mode, corner $corner"

# PATCH REGISTERS
# The registers that the patch changes or adds, by the pattern of their names.
set registers {}
foreach cell [get_cells *] {
  if {[regexp $::env(REGISTERS) [get_full_name $cell]] && [get_property [get_lib_cells -of_objects $cell] is_sequential]} {
    lappend registers $cell
  }
}
puts "patch registers: [llength $registers]"
if {[llength $registers] == 0} {
  error "no register matches $::env(REGISTERS)"
}
set ends [get_pins -of_objects $registers -filter "direction == input"]
set starts [get_pins -of_objects $registers -filter "direction == output"]

# WORST PATHS
set check [expr {$corner == "fast" ? "min" : "max"}]
report_checks -path_delay $check -to $ends -group_path_count 3 -fields {slew cap fanout}
report_checks -path_delay $check -from $starts -group_path_count 3 -fields {slew cap fanout}
report_checks -path_delay $check -to $ends -group_path_count 20 -format end
report_checks -path_delay $check -from $starts -group_path_count 20 -format end

# HOST-OUT PADS
set pads [get_ports -quiet hout_*]
report_checks -path_delay $check -to $pads -group_path_count 10 -format end
report_checks -path_delay $check -to $pads -group_path_count 1
