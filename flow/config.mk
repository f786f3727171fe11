export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export PLATFORM = asap7
export DESIGN_NAME = dakara_sq
export DESIGN_NICKNAME = dakara_sq
export WORK_HOME ?= $(PROJECT_DIR)/build/layout

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/dakara_sq.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc
export SQ_SDC = $(SDC_FILE)

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SQ_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS += $(foreach m,$(SQ_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS += $(foreach m,$(SQ_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
# Cells that repair may not use, by pattern:
# - *x1p*, and the fractional drives (*xp*) of the logic, inverter and adder families (A*, HA,
#   INV, MAJI, N*, O*, X*), as the kit's own list bars them: weak drives that repair would spread
#   over long wires. (Its *xp* also names FILLERxp5, which has no Liberty and needs no bar.) The hold cells HB1xp67 to HB4xp67 stay free: per area
#   they give the most delay and the least leakage (doc/spec.rst, SRAM hold and delay cells).
# - DFFHQx4, DFFLQx4, DHLx, DLLx, SDFL: registers and latches without a scan twin.
# - ICGx2p67DC and ICGx3 to ICGx8: clock gates beyond the two that the design uses.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* \
  INVxp*_ASAP7* MAJIxp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* \
  DFFHQx4* DFFLQx4* DHLx* DLLx* SDFL* ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# frozen outline, 2:1 at 52% of the netlist frozen with the rtl
export SQ_DIE_WIDTH = 356.40
export SQ_DIE_HEIGHT = 178.20
export SQ_CORE_MARGIN = 2.16
export SQ_CLAMP_BAND_DENSITY = 0.6
# West edge of the bank row and the channels between its four pairs of banks; soft placement
# blockages over the channels (1) or not (0); the most that placement may fill of the corridor
# between the clamp band and the bank row, in percent (100: no limit). The routing-room study
# (runs/2026-12-24-hold-and-routing-room.rst) tried other values of each.
export SQ_BANK_X0 = 70.0
export SQ_BANK_CHANNEL = 14.0
export SQ_CHANNEL_BLOCKAGE = 0
export SQ_CORRIDOR_DENSITY = 100
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan/floorplan.tcl
# the frozen pins are placed after the first placement, which the scan chains are stitched by
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/floorplan/tapcell.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# power grid
export PDN_TCL = $(FLOW_DIR)/power/grid.tcl
export POST_PDN_TCL = $(FLOW_DIR)/power/post_grid.tcl
# pitches and widths from the drop study at placement, with the bumps as sources
export SQ_M3_PITCH = 21.6
# a row end farther than this from the nearest M5 pair over its rails gets a pair of its own
# (grid.tcl): half the M5 pitch, the farthest that a rail in the open core runs to a pair
export SQ_RAIL_REACH = 2.7
export SQ_M6_PITCH = 10.8
export SQ_M7_PITCH = 5.4
export SQ_TOP_WIDTH = 2.0
# Top straps stand 1 um apart, the least the deck allows at their width, because the south-east
# corner's ground is fed from bumps 55 and 73 um away.
export SQ_TOP_PITCH = 6

# placement
export PLACE_DENSITY = 0.48
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan/stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/power/isolation_hold.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place/global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/place/domain.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place/domain.tcl
export SQ_SCAN_CHAINS = 16
export SQ_SCAN_CHAINS_SW = 2
export SQ_PLACED_DEF = $(WORK_HOME)/placed.def
export SQ_PLACED_NETLIST = $(WORK_HOME)/placed.v
export SQ_SCAN_CHAINS_FILE = $(WORK_HOME)/scan_chains.json

# clock tree
# Timing is repaired in the clock tree hook, once port budgets follow the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/clock/setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock/repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree and global-route repairs mend only hold misses beyond 10 ps on their estimated wires,
# and pad no end that meets that (a margin under zero). The eco mends the rest on the extracted
# wires, to the margin that sign-off needs. With +5 ps here, the two repairs had padded thousands
# of scan and port ends that met hold once routed (runs/2026-12-24-hold-and-routing-room.rst).
export HOLD_SLACK_MARGIN = -10
# The specification keeps 5% of the period (46.9 ps) of setup at SS; the tree and global-route
# repairs aim a little past it.
export SETUP_SLACK_MARGIN = 50
# Each SRAM clock pin gets a buffer of its own, fed from this many levels of the register tree
# above the ungated net over the SRAM's input registers (flow/clock/repair.tcl); the buffer
# stands just outside the macro's halo, beside its clock pin.
export SQ_SRAM_CLOCK_LEVELS = 1
export SQ_SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export SQ_SRAM_CLOCK_GAP = $(MACRO_ROWS_HALO_X)
export SQ_CLOCK_TREE_DEF = $(WORK_HOME)/clock_tree.def
export SQ_CLOCK_TREE_NETLIST = $(WORK_HOME)/clock_tree.v

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route/setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route/global_route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SQ_GLOBAL_ROUTE_DEF = $(WORK_HOME)/global_route.def
export SQ_GLOBAL_ROUTE_NETLIST = $(WORK_HOME)/global_route.v

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final/report.tcl
export PWR_NETS_VOLTAGES = VDD 0.7 VDD_SW 0.7
export GND_NETS_VOLTAGES = VSS 0

# eco after detailed route, with settings of its own so that changing them leaves the stages before
include $(PROJECT_DIR)/flow/eco/eco.mk
