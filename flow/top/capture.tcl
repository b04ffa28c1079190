source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/nets.tcl
estimate_parasitics -placement

# SHIFT AND CAPTURE PATHS
# Every scan flop whose functional input is not tied must have a timed path
# to it, so that capture is timed as well as shift.
set flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
set captured 0
set tied 0
set untimed {}
foreach flop $flops {
  set data [get_pins -of_objects $flop -filter "lib_pin_name == D"]
  set drivers [lmap iterm [[net_of [get_full_name $data]] getITerms] {
    expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}
  }]
  if {[llength $drivers] == 1 && [string match sg13g2_tie* [lindex $drivers 0]]} {
    incr tied
    continue
  }
  if {[find_timing_paths -to $data -path_delay max] == ""} {
    lappend untimed [get_full_name $data]
  } else {
    incr captured
  }
}
puts "capture: [llength $flops] scan flops, $captured with a timed path to D, $tied tied, [llength $untimed] without"

report_checks -path_delay max -to [get_pins -of_objects $flops -filter "lib_pin_name == D"] -format end -group_path_count 5
report_checks -path_delay max -to [get_pins -of_objects $flops -filter "lib_pin_name == SCD"] -format end -group_path_count 5
report_checks -path_delay min -to [get_pins -of_objects $flops -filter "lib_pin_name == D"] -format end -group_path_count 5
report_checks -path_delay min -to [get_pins -of_objects $flops -filter "lib_pin_name == SCD"] -format end -group_path_count 5
report_wns
report_worst_slack -min

if {[llength $untimed] > 0} {
  foreach pin [lrange $untimed 0 9] {
    puts "capture: no timed path to $pin"
  }
  error "[llength $untimed] scan flops have no timed capture path"
}
