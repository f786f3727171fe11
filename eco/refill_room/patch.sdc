# The patch is combinational between base registers and the D input of u_sched.refill_go. Its
# period is well under the clock's, since its cells are placed among the base's and its inputs
# come from base flops some way off. The base's own next-state value of refill_go arrives late in
# the cycle, so it enters the last gate.
create_clock -name clk -period 560
set_input_delay 200 -clock clk [delete_from_list [all_inputs] [get_ports refill_go_d]]
set_input_delay 400 -clock clk [get_ports refill_go_d]
set_output_delay 200 -clock clk [all_outputs]
