include = "signoff/dakara_sq.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dakara_sq.v"
def = "build/layout/results/asap7/dakara_sq/base/6_final.def"
gds = "build/layout/results/asap7/dakara_sq/base/6_final.gds"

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
sources.VDD = [["M9", 25.160, 19.000], ["M9", 25.160, 25.000], ["M9", 25.160, 31.000], ["M9", 25.160, 119.000], ["M9", 25.160, 125.000], ["M9", 25.160, 131.000], ["M9", 81.160, 69.000], ["M9", 81.160, 75.000], ["M9", 81.160, 81.000], ["M9", 73.160, 69.000], ["M9", 73.160, 75.000], ["M9", 73.160, 81.000], ["M9", 129.160, 119.000], ["M9", 129.160, 125.000], ["M9", 129.160, 131.000], ["M9", 121.160, 119.000], ["M9", 121.160, 125.000], ["M9", 121.160, 131.000], ["M9", 177.160, 69.000], ["M9", 177.160, 75.000], ["M9", 177.160, 81.000], ["M9", 169.160, 69.000], ["M9", 169.160, 75.000], ["M9", 169.160, 81.000], ["M9", 225.160, 119.000], ["M9", 225.160, 125.000], ["M9", 225.160, 131.000], ["M9", 281.160, 69.000], ["M9", 281.160, 75.000], ["M9", 281.160, 81.000], ["M9", 273.160, 69.000], ["M9", 273.160, 75.000], ["M9", 273.160, 81.000], ["M9", 329.160, 19.000], ["M9", 329.160, 25.000], ["M9", 329.160, 31.000], ["M9", 321.160, 19.000], ["M9", 321.160, 25.000], ["M9", 321.160, 31.000], ["M9", 329.160, 119.000], ["M9", 329.160, 125.000], ["M9", 329.160, 131.000], ["M9", 321.160, 119.000], ["M9", 321.160, 125.000], ["M9", 321.160, 131.000]]
sources.VDD_SW = [["M9", 129.160, 19.000], ["M9", 129.160, 25.000], ["M9", 129.160, 31.000], ["M9", 121.160, 19.000], ["M9", 121.160, 25.000], ["M9", 121.160, 31.000], ["M9", 225.160, 19.000], ["M9", 225.160, 25.000], ["M9", 225.160, 31.000]]
sources.VSS = [["M9", 29.160, 69.000], ["M9", 29.160, 75.000], ["M9", 29.160, 81.000], ["M9", 21.160, 69.000], ["M9", 21.160, 75.000], ["M9", 21.160, 81.000], ["M9", 77.160, 19.000], ["M9", 77.160, 25.000], ["M9", 77.160, 31.000], ["M9", 69.160, 19.000], ["M9", 69.160, 25.000], ["M9", 69.160, 31.000], ["M9", 77.160, 119.000], ["M9", 77.160, 125.000], ["M9", 77.160, 131.000], ["M9", 69.160, 119.000], ["M9", 69.160, 125.000], ["M9", 69.160, 131.000], ["M9", 125.160, 69.000], ["M9", 125.160, 75.000], ["M9", 125.160, 81.000], ["M9", 181.160, 19.000], ["M9", 181.160, 25.000], ["M9", 181.160, 31.000], ["M9", 173.160, 19.000], ["M9", 173.160, 25.000], ["M9", 173.160, 31.000], ["M9", 181.160, 119.000], ["M9", 181.160, 125.000], ["M9", 181.160, 131.000], ["M9", 173.160, 119.000], ["M9", 173.160, 125.000], ["M9", 173.160, 131.000], ["M9", 229.160, 69.000], ["M9", 229.160, 75.000], ["M9", 229.160, 81.000], ["M9", 221.160, 69.000], ["M9", 221.160, 75.000], ["M9", 221.160, 81.000], ["M9", 277.160, 19.000], ["M9", 277.160, 25.000], ["M9", 277.160, 31.000], ["M9", 269.160, 19.000], ["M9", 269.160, 25.000], ["M9", 269.160, 31.000], ["M9", 277.160, 119.000], ["M9", 277.160, 125.000], ["M9", 277.160, 131.000], ["M9", 269.160, 119.000], ["M9", 269.160, 125.000], ["M9", 269.160, 131.000], ["M9", 325.160, 69.000], ["M9", 325.160, 75.000], ["M9", 325.160, 81.000]]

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
reason = "with test_mode high the reset bypass in u_rst drives the synchronous resets straight from the port, which the tester holds static"
