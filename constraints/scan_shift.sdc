set clk_period 10000
set shift 1

source constraints/clocks.sdc

# Shift holds test_mode high: the reset synchronizer is bypassed and the clamps are open.
# scan_en is left free, so that its tree to the scan and clock-gate enables is timed at the
# shift period, which is where it switches.
set_case_analysis 1 [get_ports test_mode]

source constraints/boundary.sdc
source constraints/reset.sdc

source constraints/ingress.sdc
source constraints/egress.sdc
source constraints/axi.sdc
source constraints/passthrough.sdc
source constraints/power.sdc
source constraints/jtag.sdc
source constraints/test.sdc
