create_clock -name clk -period 8.68 [get_ports clk]
set_input_delay 4.0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 2.0 -clock clk [all_outputs]
