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
# scan flops and the two clock gates stay free for repair, flops without a scan twin stay barred
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHLx* DLLx* SDFL* \
  ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# frozen outline, 2:1 at 52% of the netlist frozen with the rtl
export SQ_DIE_WIDTH = 356.40
export SQ_DIE_HEIGHT = 178.20
export SQ_CORE_MARGIN = 2.16
export SQ_CLAMP_BAND_DENSITY = 0.6
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/floorplan/pins.tcl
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
export SQ_M6_PITCH = 10.8
export SQ_M7_PITCH = 5.4
export SQ_TOP_WIDTH = 2.0
# Top straps stand 1 um apart, the least the deck allows at their width, because the south-east
# corner's ground is fed from bumps 55 and 73 um away.
export SQ_TOP_PITCH = 6

# placement
export PLACE_DENSITY = 0.52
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
# The tree and global-route repairs keep 5 ps of hold for the step from their estimates to the
# routed wires (3.3 ps at FF on layout_fix3). The margin that sign-off needs is kept by the eco
# on the extracted wires.
export HOLD_SLACK_MARGIN = 5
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
