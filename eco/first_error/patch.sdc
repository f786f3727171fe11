# The patch is built for a period well under the clock's, because its cells are placed among the
# base's, and its inputs come from base flops some way off. The synchronized reset arrives through
# its buffer tree late in the cycle, as it does at every other register, so it must enter the
# register's input logic last.
create_clock -name clk -period 560 [get_ports clk]
set_input_delay 200 -clock clk [delete_from_list [all_inputs] [get_ports {clk rst_n_sync}]]
set_input_delay 400 -clock clk [get_ports rst_n_sync]
set_output_delay 200 -clock clk [all_outputs]
