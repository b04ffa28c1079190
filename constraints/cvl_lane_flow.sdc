source [file join [file dirname [info script]] cvl_lane_func.sdc]

# TEST PINS
# Synthesis and layout time shift and capture paths with the functional ones,
# so the test pins are freed here and keep the budget of every other pin. The
# sign-off modes hold them by case analysis.
unset_case_analysis [get_ports {test_mode scan_en}]
