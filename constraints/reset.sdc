# In shift, test_mode bypasses the reset synchronizer, so rst_n is an ordinary input there
if {$shift} {
  set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] [get_ports rst_n]
  set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
} else {
  # rst_n is asserted asynchronously. With test_mode low it is released through the reset
  # synchronizer, and with test_mode high (mbist) the tester changes it only while clk is
  # stopped for at least a core period on each side, so it comes with no timing of its own.
  # It is held to one core period, without a hold check.
  # Its delay counts from the clock's source, not from the mean arrival at the registers,
  # since the bound below ignores clock latency at both ends.
  set_input_delay -clock clk 0 [get_ports rst_n]
  set_max_delay 938 -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}
