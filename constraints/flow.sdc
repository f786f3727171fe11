set clk_period 938
set shift 0

source constraints/clocks.sdc

# Functional timing for the layout. test_mode is held low as in use, and scan_en is left
# free so that the shift paths get their hold repaired.
set_case_analysis 0 [get_ports test_mode]

# The reset bypass is opened as in mbist, so that the path from rst_n through it to the registers'
# synchronous resets is repaired as well as the one from the synchronizer's second stage.
set_case_analysis 1 [get_pins u_rst.u_bypass_and/A]

source constraints/boundary.sdc
source constraints/reset.sdc

source constraints/ingress.sdc
source constraints/egress.sdc
source constraints/axi.sdc
source constraints/passthrough.sdc
source constraints/power.sdc
source constraints/jtag.sdc
source constraints/test.sdc

# scan_en switches while the clock shifts at 10 ns, ahead of the capture pulses, so its paths
# get ten core cycles for setup. The hold check stays on the launch edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
