source [file join [file dirname [info script]] cvl_lane_func.sdc]

# TEST PINS
# Synthesis and layout time shift and capture paths with the functional ones,
# so the test pins are freed here and keep the budget of every other pin. The
# sign-off modes hold them by case analysis.
unset_case_analysis [get_ports {test_mode scan_en}]

# UNSTITCHED CHAIN
# Until the chain is stitched after placement, scan_out is a wire from
# scan_in. That path is cut so that synthesis does not size the lane for it.
set_false_path -from [get_ports scan_in] -to [get_ports scan_out]
