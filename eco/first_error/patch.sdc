# The patch is built for a period well under the clock's, because its cells are placed among the
# base's, and its inputs come from base flops some way off.
create_clock -name clk -period 560 [get_ports clk]
set_input_delay 200 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 200 -clock clk [all_outputs]
