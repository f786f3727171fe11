kind = "block"
kit = "asap7"

# twice the 50,000-cell estimate, as a ceiling
cells = 100000

[limits]
# 3% of each rail at 1.25 times the workload's power, restated at the workload's power (static drop is linear in current)
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_64x256 = 4.0
fakeram7_256x34 = 2.0
fakeram_256x64 = 2.0
fakeram7_256x32 = 2.0

[timing]
max_delay_ns = 0.938

[[timing.clock]]
name = ["clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["func", "func_sw_off", "mbist"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["jtag_tck"]
modes = ["func", "func_sw_off", "scan_shift", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["jtag_*"]
modes = ["func", "func_sw_off", "scan_shift", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "func_sw_off", "scan_shift", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func", "func_sw_off", "mbist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "func_sw_off", "mbist"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = ["pt_*"]
modes = ["func", "func_sw_off", "mbist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["pwr_*"]
modes = ["func", "func_sw_off", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_ingress_gbps"
min = 34.1

[[goal]]
figure = "bench_egress_gbps"
min = 34.1

[[goal]]
figure = "bench_spill_gbps"
min = 15.0

[[goal]]
figure = "bench_refill_gbps"
min = 15.0

[[goal]]
figure = "bench_dequeue_latency_cycles"
max = 8

# outline at RTL freeze: a 2:1 die at 52% starting utilization of the frozen netlist
# (356.40 x 178.20 um, 63,510.5 um2 as placed in the whole run of commit 2d85a88)
[[goal]]
figure = "die_area_um2"
max = 63520
