# SHIFT CLOCK
create_clock -name clk -period 40.000 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST PINS
# Test mode switches every domain clock to clk and every domain reset to the
# rst_n pad. scan_en stays free, so that shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_input_transition 1.0 [all_inputs]
set_load 10 [all_outputs]

# PORTS
set tester_inputs [get_ports {scan_en fea_frame fea_data[*] feb_frame feb_data[*] hin_valid hin_data[*]}]
set_input_delay -clock clk -max 10 $tester_inputs
set_input_delay -clock clk -min 2 $tester_inputs
set_output_delay -clock clk -max 10 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]

# ASYNCHRONOUS INPUTS
# rst_n reaches every reset pin through the test bypass and is held high while
# shifting, and sync only enters cvl_sync, so both are bounded to one core
# period with hold cut.
set_max_delay 8.68 -from [get_ports {rst_n sync}]
set_false_path -hold -from [get_ports {rst_n sync}]
