# TIMING AT BOTH CORNERS
report_design_area
report_clock_skew
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -corner $corner -path_delay max -group_path_count 3 -format end
  report_checks -corner $corner -path_delay min -group_path_count 3 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
