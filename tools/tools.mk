export GATESYN ?= gatesyn
export EQCHECK ?= eqcheck
POPPY ?= poppy
export OPENROAD_EXE ?= /usr/local/bin/laypnr

SYNTH_VERSION := $(shell $(GATESYN) --version)
LAYOUT_VERSION := $(shell $(OPENROAD_EXE) -version)

# synthesis: $(1) is the output folder
define synthesize
$(GATESYN) --run-record $(1)/run.json tools/synth.tcl $(1) $(QUEUES) $(RTL) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }
endef

# synthesis of a change's patch module: $(1) is the output folder, $(2) the module, $(3) its source,
# $(4) its constraints
define synthesize_patch
$(GATESYN) --run-record $(1)/run.json tools/eco_patch.tcl $(1) $(2) $(3) $(4) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }
endef

EQUIVALENCE_SCRIPT := tools/eqcheck.sh

# equivalence of netlist $(1) with the rtl, given the synthesis hints $(2), in folder $(3)
define prove_equivalence
$(EQUIVALENCE_SCRIPT) $(1) $(2) $(3) $(QUEUES) $(RTL) > $(3).log 2>&1 \
  || { tail -20 $(3).log; exit 1; }
endef

# the same on a netlist that must fail: exit 1, a difference found
define refute_equivalence
$(EQUIVALENCE_SCRIPT) $(1) $(2) $(3) $(QUEUES) $(RTL) > $(3).log 2>&1; test $$? -eq 1 \
  || { tail -5 $(3).log; echo "the equivalence check did not find the fault"; exit 1; }
endef

# Options of the layout tool's own for the eco's hold repair (flow/eco/eco.tcl): pad no end that
# already meets the hold margin. Without it the tool pads ends that meet the margin narrowly
# (tools/README.rst, Hold repair).
export SQ_ECO_HOLD_OPTIONS := -hold_missed_only

# layout flow up to target $(1), in build/layout
LAYOUT_RESULTS := build/layout/results/asap7/dakara_sq/base
LAYOUT_THREADS ?= 8
define run_layout
$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/layout \
  NUM_CORES=$(LAYOUT_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) SYNTH_NETLIST_FILES=$(CURDIR)/build/synth/dakara_sq.v \
  -o $(CURDIR)/$(LAYOUT_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(LAYOUT_RESULTS)/1_2_yosys.sdc $(1)
endef

# layout script $(1) in the flow's environment with four threads, its log named $(2), more variables in $(3)
define run_view_script
$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/views/flow \
  NUM_CORES=4 OPENROAD_EXE=$(OPENROAD_EXE) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null \
  || { tail -20 build/views/flow/logs/asap7/dakara_sq/base/$(2).log; exit 1; }
endef

# simulator of the project's own checks, which takes a file list as its last word
OWN_SIMULATE = $(POPPY) sim --top tb --seed 1 --threads 2 -nospecify -f

# rtl simulation of plusargs $(3) with seed $(4), the bench's output in $(1), messages in $(2)
define simulate
$(POPPY) sim --top sq_tb --timescale 1ns/1ps --seed $(4) $(SIMULATION_SOURCES) $(3) > $(1) 2> $(2)
endef
