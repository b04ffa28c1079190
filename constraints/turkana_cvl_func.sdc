# CORE CLOCK
create_clock -name clk -period 8.680 [get_ports clk]

# FRONT-END AND HOST-IN CLOCKS
create_clock -name fea_clk -period 208.33 [get_ports fea_clk]
create_clock -name feb_clk -period 208.33 [get_ports feb_clk]
create_clock -name hin_clk -period 40.000 [get_ports hin_clk]

# HOST-OUT CLOCKS
# The divided clock is defined at the test mux after the divider flop, because
# the tree builder crashes on a clock generated at a flop output.
create_generated_clock -name hout_div -source [get_ports clk] -divide_by 4 \
    [get_pins u_clk_rst.u_mux_hout_div.u_mux/X]
create_generated_clock -name hout_clk -master_clock hout_div -divide_by 1 \
    -source [get_pins u_clk_rst.u_mux_hout_div.u_mux/X] [get_ports hout_clk]

# With ideal clocks the hout_clk edge is taken at its port, although it has to
# pass its own 16 mA pad into 10 pF, while the host-out data count theirs.
# Until the tree is built, that pad path less the inverter ahead of the launch
# flops stands in as source latency. The timer put it at 3.82 to 3.90 ns on the
# placements so far (make timing prints it). Sign-off and the flow after the
# tree propagate both paths instead.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -source 3.90 [get_clocks hout_clk]
}

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PINS
# Functional operation holds both low, so the test muxes pass the pad clocks
# and the domain resets come from their synchronizers.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_input_transition 1.0 [all_inputs]
set_load 10 [all_outputs]

# FRONT-END PORTS
set_input_delay -clock fea_clk -max 94 [get_ports {fea_frame fea_data[*]}]
set_input_delay -clock fea_clk -min 2 [get_ports {fea_frame fea_data[*]}]
set_input_delay -clock feb_clk -max 94 [get_ports {feb_frame feb_data[*]}]
set_input_delay -clock feb_clk -min 2 [get_ports {feb_frame feb_data[*]}]

# HOST-IN PORT
set_input_delay -clock hin_clk -max 20 [get_ports {hin_valid hin_data[*]}]
set_input_delay -clock hin_clk -min 2 [get_ports {hin_valid hin_data[*]}]

# HOST-OUT PORT
set_output_delay -clock hout_clk -max 15 [get_ports {hout_valid hout_data[*]}]
set_output_delay -clock hout_clk -min 0 [get_ports {hout_valid hout_data[*]}]

# TRANSMIT CONTROL AND STATUS
set_output_delay -clock clk -max 5.36 [get_ports {tx_gate tr_switch status}]
set_output_delay -clock clk -min 0 [get_ports {tx_gate tr_switch status}]

# The registers behind these pads change only in cycles where a free-running
# toggle is set, so the pad has two cycles. The testbench asserts the rule.
set_multicycle_path -setup 2 -to [get_ports {tx_gate tr_switch status}]
set_multicycle_path -hold 1 -to [get_ports {tx_gate tr_switch status}]

# ASYNCHRONOUS INPUTS
# rst_n is released through a synchronizer in each domain and sync through
# cvl_sync, so both are bounded to one core period with hold cut.
set_max_delay 8.68 -from [get_ports {rst_n sync}]
set_false_path -hold -from [get_ports {rst_n sync}]

# CLOCK DOMAIN CROSSINGS
# Pointers and port-open levels cross through two-flop synchronizers, FIFO words
# are read only after their pointer has crossed, and the port resets pass into
# the front-end domains through reset synchronizers. Every such path is bounded
# to one core period without clock latency, and hold is cut.
foreach {launch capture} {fea_clk clk clk fea_clk feb_clk clk clk feb_clk hin_clk clk clk hin_clk} {
    set_max_delay 8.68 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# SCAN DATA BETWEEN DOMAINS
# Where a chain passes between the front-end and host-in domains, its lockup
# latch and the next scan data pin run on two clocks that no other path joins.
# Such paths are used only in shift, where every domain runs on clk, so they
# get the crossing bound too. The latches exist only once the chains are
# stitched.
set lockups [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockups] > 0} {
    set_max_delay 8.68 -ignore_clock_latency -through $lockups
    set_false_path -hold -through $lockups
}

# MACRO BIST ENABLES
# A_BIST_EN has no timing arc in the macro model. It changes only with both
# memory enables low for a cycle on each side, so one core period from the
# collar register is a safe bound.
set_max_delay 8.68 -ignore_clock_latency -to [get_pins -hierarchical */A_BIST_EN]
