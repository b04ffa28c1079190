source [file join [file dirname [info script]] turkana_cvl_func.sdc]

# TEST PINS
# Synthesis and layout time shift and capture paths with the functional ones,
# so the test pins are freed here. The sign-off modes hold them by case analysis.
unset_case_analysis [get_ports {test_mode scan_en}]

# scan_en fans out to every scan flop. Against the 8.68 ns clk a 2 ns delay
# leaves most of the period to its buffer tree, far inside the shift budget.
set_input_delay -clock clk -max 2 [get_ports {test_mode scan_en}]
set_input_delay -clock clk -min 2 [get_ports {test_mode scan_en}]

# TEST CLOCK PATHS
# With test_mode free, clk also reaches the front-end and host-in registers
# through the test muxes, and clk itself and the scan outputs reach the
# host-out pads, from whichever domain a chain ends in. These pairings exist
# only in test mode, where the shift constraints time them.
set_false_path -from [get_ports {fea_frame fea_data[*] feb_frame feb_data[*] hin_valid hin_data[*]}] -to [get_clocks clk]
set_false_path -from [get_clocks {clk fea_clk feb_clk hin_clk}] -to [get_ports {hout_clk hout_data[*]}]

# UNSTITCHED CHAINS
# Until the chains are stitched after placement, each scan input passes
# straight to its scan output.
set_false_path -from [get_ports {fea_data[*]}] -to [get_ports {hout_data[*]}]
