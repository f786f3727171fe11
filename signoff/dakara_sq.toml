include = "signoff/dakara_sq.limits.toml"
design = "design.json"
# The timing audit of func at SS took close to its hour in so_final and ran past it in so_release,
# on a machine shared with another build, so the time-outs are five times the base in place of three.
patience = 5

[files]
synth = "build/synth/dakara_sq.v"
def = "build/layout/results/asap7/dakara_sq/eco/6_final.def"
gds = "build/layout/results/asap7/dakara_sq/eco/6_final.gds"

# release 1.5 is release 1.4's layout with the refill change applied (eco/refill_room,
# flow/change/apply.tcl); the start is release 1.4's final DEF, rebuilt by eco/base_rebuild.sh
[frozen]
start = "build/base/src/build/layout/results/asap7/dakara_sq/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The change adds 15 cells and no register. netlist and logic are left out because the change adds logic on purpose, and base_layers because its cells and wires need every layer."

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "func_sw_off"
sdc = ["constraints/func_sw_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout, after synthesis"

# At 20 queues, refill that takes every frame that egress frees stops ingress: the own test
# runs the case at 20 queues (make bench-q20-refill), which the bench at the design's 12 cannot
[[fault]]
name = "refill_takes_ingress_frame"
patch = "tests/faults/refill_takes_ingress_frame.patch"
command = "make bench-q20-refill"
says = "ingress took no beat"
needs = ["build/bench_q20/sq_tb"]

# hand-off views, committed from make views and compared with the ones it builds
[[rebuilt]]
committed = "views/dakara_sq.lef"
built = "build/views/dakara_sq.lef"

[[rebuilt]]
committed = "views/dakara_sq_*.lib"
built = "build/views/dakara_sq_*.lib"

[[rebuilt]]
committed = "views/dakara_sq_pins.rst"
built = "build/views/dakara_sq_pins.rst"

# bump feed points, written by python3 scripts/power_sources.py build/layout/placed.def
[power]
# feed points on M9 under each 16 um bump pad of the 50 um array, (25 + 50i, 25 + 50j) um
sources.VDD = [["M9", 26.160, 19.000], ["M9", 26.160, 25.000], ["M9", 26.160, 31.000], ["M9", 20.160, 19.000], ["M9", 20.160, 25.000], ["M9", 20.160, 31.000], ["M9", 26.160, 119.000], ["M9", 26.160, 125.000], ["M9", 26.160, 131.000], ["M9", 20.160, 119.000], ["M9", 20.160, 125.000], ["M9", 20.160, 131.000], ["M9", 80.160, 69.000], ["M9", 80.160, 75.000], ["M9", 80.160, 81.000], ["M9", 74.160, 69.000], ["M9", 74.160, 75.000], ["M9", 74.160, 81.000], ["M9", 68.160, 69.000], ["M9", 68.160, 75.000], ["M9", 68.160, 81.000], ["M9", 128.160, 119.000], ["M9", 128.160, 125.000], ["M9", 128.160, 131.000], ["M9", 122.160, 119.000], ["M9", 122.160, 125.000], ["M9", 122.160, 131.000], ["M9", 176.160, 69.000], ["M9", 176.160, 75.000], ["M9", 176.160, 81.000], ["M9", 170.160, 69.000], ["M9", 170.160, 75.000], ["M9", 170.160, 81.000], ["M9", 230.160, 119.000], ["M9", 230.160, 125.000], ["M9", 230.160, 131.000], ["M9", 224.160, 119.000], ["M9", 224.160, 125.000], ["M9", 224.160, 131.000], ["M9", 218.160, 119.000], ["M9", 218.160, 125.000], ["M9", 218.160, 131.000], ["M9", 278.160, 69.000], ["M9", 278.160, 75.000], ["M9", 278.160, 81.000], ["M9", 272.160, 69.000], ["M9", 272.160, 75.000], ["M9", 272.160, 81.000], ["M9", 326.160, 19.000], ["M9", 326.160, 25.000], ["M9", 326.160, 31.000], ["M9", 320.160, 19.000], ["M9", 320.160, 25.000], ["M9", 320.160, 31.000], ["M9", 326.160, 119.000], ["M9", 326.160, 125.000], ["M9", 326.160, 131.000], ["M9", 320.160, 119.000], ["M9", 320.160, 125.000], ["M9", 320.160, 131.000]]
sources.VDD_SW = [["M9", 128.160, 19.000], ["M9", 128.160, 25.000], ["M9", 128.160, 31.000], ["M9", 122.160, 19.000], ["M9", 122.160, 25.000], ["M9", 122.160, 31.000], ["M9", 230.160, 19.000], ["M9", 230.160, 25.000], ["M9", 230.160, 31.000], ["M9", 224.160, 19.000], ["M9", 224.160, 25.000], ["M9", 224.160, 31.000], ["M9", 218.160, 19.000], ["M9", 218.160, 25.000], ["M9", 218.160, 31.000]]
sources.VSS = [["M9", 29.160, 69.000], ["M9", 29.160, 75.000], ["M9", 29.160, 81.000], ["M9", 23.160, 69.000], ["M9", 23.160, 75.000], ["M9", 23.160, 81.000], ["M9", 77.160, 19.000], ["M9", 77.160, 25.000], ["M9", 77.160, 31.000], ["M9", 71.160, 19.000], ["M9", 71.160, 25.000], ["M9", 71.160, 31.000], ["M9", 77.160, 119.000], ["M9", 77.160, 125.000], ["M9", 77.160, 131.000], ["M9", 71.160, 119.000], ["M9", 71.160, 125.000], ["M9", 71.160, 131.000], ["M9", 131.160, 69.000], ["M9", 131.160, 75.000], ["M9", 131.160, 81.000], ["M9", 125.160, 69.000], ["M9", 125.160, 75.000], ["M9", 125.160, 81.000], ["M9", 119.160, 69.000], ["M9", 119.160, 75.000], ["M9", 119.160, 81.000], ["M9", 179.160, 19.000], ["M9", 179.160, 25.000], ["M9", 179.160, 31.000], ["M9", 173.160, 19.000], ["M9", 173.160, 25.000], ["M9", 173.160, 31.000], ["M9", 179.160, 119.000], ["M9", 179.160, 125.000], ["M9", 179.160, 131.000], ["M9", 173.160, 119.000], ["M9", 173.160, 125.000], ["M9", 173.160, 131.000], ["M9", 227.160, 69.000], ["M9", 227.160, 75.000], ["M9", 227.160, 81.000], ["M9", 221.160, 69.000], ["M9", 221.160, 75.000], ["M9", 221.160, 81.000], ["M9", 281.160, 19.000], ["M9", 281.160, 25.000], ["M9", 281.160, 31.000], ["M9", 275.160, 19.000], ["M9", 275.160, 25.000], ["M9", 275.160, 31.000], ["M9", 269.160, 19.000], ["M9", 269.160, 25.000], ["M9", 269.160, 31.000], ["M9", 281.160, 119.000], ["M9", 281.160, 125.000], ["M9", 281.160, 131.000], ["M9", 275.160, 119.000], ["M9", 275.160, 125.000], ["M9", 275.160, 131.000], ["M9", 269.160, 119.000], ["M9", 269.160, 125.000], ["M9", 269.160, 131.000], ["M9", 329.160, 69.000], ["M9", 329.160, 75.000], ["M9", 329.160, 81.000], ["M9", 323.160, 69.000], ["M9", 323.160, 75.000], ["M9", 323.160, 81.000]]

# clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.status", "u_tap.mbist_run"]
reason = "MBIST status bits are static once the run ends and cross to jtag_tck through two stages; the run request crosses to clk through two stages"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst.first_stage", "u_rst.second_stage"]
reason = "rst_n is asserted asynchronously and released through the two-stage synchronizer u_rst"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift", "mbist"]
reason = "with test_mode high the reset bypass in u_rst drives the synchronous resets straight from the port, and the tester changes rst_n only while clk is stopped for at least one core period on each side"
