# CLOCK
create_clock -name clk -period 8.680 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST PINS
# Functional operation holds both low, which keeps the clock gate's test
# enable off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TOP-LEVEL DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]

# PIN BUDGETS
# Every pin is registered next to it inside the lane, and 60% of the period is
# left to the top on both sides. The top's registers launch no earlier than the
# mean arrival here, so the minimum delays are 0.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5.208 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5.208 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# BANK BIST ENABLE
# A_BIST_EN has no timing arc in the macro model. It changes only with both
# memory enables low for a cycle on each side, so one core period from the
# collar register is a safe bound.
set_max_delay 8.68 -ignore_clock_latency -to [get_pins -hierarchical */A_BIST_EN]
