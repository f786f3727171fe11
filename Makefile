include tools/tools.mk

QUEUES ?= 12
SIGNOFF_CONFIG := signoff/dakara_sq.toml

# sources as the design description lists them
design = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
RTL := $(call design,["files"])
TB := $(call design,["bench"]["files"])

.PHONY: all synth place final eco equiv equiv-bad early check-floorplan check-floorplan-bad layout-picture \
  ci ci-bench signoff model bench bench-q20 bench-q20-refill clean FORCE
.DELETE_ON_ERROR:

all: synth

# A stage is redone when the content of its inputs changes. Each stamp holds the hash of
# those inputs and the settings, and is rewritten only when that hash moves.
define stamp
@mkdir -p $(@D)
@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# synthesis
build/synth/inputs.sha: FORCE
	$(call stamp,$(RTL) constraints/*.sdc tools/synth.tcl,QUEUES=$(QUEUES) $(SYNTH_VERSION))

build/synth/dakara_sq.v: build/synth/inputs.sha
	rm -rf build/synth/stages build/synth/hints
	$(call synthesize,build/synth)

synth: build/synth/dakara_sq.v

# layout through global placement
# The eco and views scripts read the routed database and are no input of the layout.
LAYOUT_INPUTS = $(filter-out flow/views/% flow/eco/%,$(wildcard flow/*.mk flow/*/*.tcl flow/*/*.py upf/*.upf))
build/layout/inputs.sha: build/synth/dakara_sq.v FORCE
	$(call stamp,build/synth/dakara_sq.v constraints/*.sdc $(LAYOUT_INPUTS),$(LAYOUT_VERSION))

$(LAYOUT_RESULTS)/3_3_place_gp.odb: build/layout/inputs.sha
	rm -rf $(foreach kind,results logs reports objects,build/layout/$(kind)/asap7/dakara_sq/base)
	mkdir -p $(LAYOUT_RESULTS)
	cp build/synth/dakara_sq.v $(LAYOUT_RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(call run_layout,$(CURDIR)/$@)

place: $(LAYOUT_RESULTS)/3_3_place_gp.odb

# layout from placement to the final database
$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	$(call run_layout,$(CURDIR)/$@)

$(LAYOUT_RESULTS)/6_final.v: $(LAYOUT_RESULTS)/6_final.gds

final: $(LAYOUT_RESULTS)/6_final.gds

# timing closure on the extracted routed layout, written as the flow variant eco, whose final
# database, DEF, netlist, SPEF and GDS come from the flow's own final steps
ECO_RESULTS := build/layout/results/asap7/dakara_sq/eco

# Release 1.5 is release 1.4's layout with the refill change applied: release 1.4's final
# database, rebuilt from its own commit and held to its final DEF's checksum, is the base
BASE_LAYOUT := build/base/src/build/layout
BASE_RESULTS := $(BASE_LAYOUT)/results/asap7/dakara_sq/eco

build/base/final.sha: FORCE
	eco/base_rebuild.sh
	$(call stamp,$(BASE_RESULTS)/6_final.def,base)

.PHONY: base base-bad change
base: build/base/final.sha

# the checksum compared on a DEF with one placement moved, which must fail
base-bad: build/base/final.sha
	@mkdir -p build/base/bad
	sed '0,/ PLACED ( \([0-9]*\) /s// PLACED ( 1\1 /' $(BASE_RESULTS)/6_final.def > build/base/bad/6_final.def
	SQ_BASE_DEF=build/base/bad/6_final.def eco/base_rebuild.sh > build/base/bad/check.log 2>&1; test $$? -eq 1
	grep -q 'base: FAIL' build/base/bad/check.log

# the change on the base: the patch synthesized, its cells added and wired, the changed nets
# routed again (flow/change/apply.tcl), written as flow variant change
CHANGE := refill_room
CHANGE_DIR := build/layout/change
CHANGE_RESULTS := build/layout/results/asap7/dakara_sq/change

$(CHANGE_DIR)/patch.v: eco/$(CHANGE)/patch.sv eco/$(CHANGE)/patch.sdc tools/eco_patch.tcl
	@mkdir -p $(@D)
	$(call synthesize_patch,$(@D),sq_eco_$(CHANGE),eco/$(CHANGE)/patch.sv,eco/$(CHANGE)/patch.sdc)

$(CHANGE_DIR)/cells.tcl: $(CHANGE_DIR)/patch.v build/base/final.sha scripts/eco_netlist.py
	python3 scripts/eco_netlist.py $< $@ --chains $(BASE_LAYOUT)/scan_chains.json

CHANGE_SETTINGS = SQ_CHANGE_BASE=$(CURDIR)/$(BASE_RESULTS) SQ_CHANGE_CELLS=$(CURDIR)/$(CHANGE_DIR)/cells.tcl \
  SQ_CHANGE_BINDING=$(CURDIR)/eco/$(CHANGE)/binding.tcl SQ_CHANGE_CHAINS_OUT=$(CURDIR)/$(CHANGE_DIR)/scan_chains.json \
  SQ_CHANGE_SCAN_BUFFER=BUFx2_ASAP7_75t_R SQ_CHANGE_SCAN_REACH=10

build/layout/change.sha: $(CHANGE_DIR)/cells.tcl build/base/final.sha FORCE
	$(call stamp,$(CHANGE_DIR)/cells.tcl eco/$(CHANGE)/binding.tcl $(wildcard flow/change/*) $(BASE_RESULTS)/6_final.def,$(LAYOUT_VERSION) $(CHANGE_SETTINGS))

$(CHANGE_RESULTS)/5_route.odb: build/layout/change.sha
	rm -rf $(foreach kind,results logs reports objects,build/layout/$(kind)/asap7/dakara_sq/change)
	$(call run_layout,run FLOW_VARIANT=change RUN_SCRIPT=$(CURDIR)/flow/change/apply.tcl RUN_LOG_NAME_STEM=5_change $(CHANGE_SETTINGS))
	test -f $@

change: $(CHANGE_RESULTS)/5_route.odb

# the timing eco on the changed database
build/layout/eco.sha: $(CHANGE_RESULTS)/5_route.odb FORCE
	$(call stamp,$(CHANGE_RESULTS)/5_route.odb $(wildcard flow/eco/*) constraints/*.sdc,$(LAYOUT_VERSION))

$(ECO_RESULTS)/6_1_fill.odb: build/layout/eco.sha
	rm -rf $(foreach kind,results logs reports objects,build/layout/$(kind)/asap7/dakara_sq/eco)
	$(call run_layout,run FLOW_VARIANT=eco SQ_ECO_FROM=change RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_eco)
	test -f $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(call run_layout,FLOW_VARIANT=eco do-6_report do-gds)

$(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.gds

eco: $(ECO_RESULTS)/6_final.gds

# the database that is signed off and handed off
FINAL_RESULTS := $(ECO_RESULTS)
FINAL_VARIANT := eco

# placed netlist against the rtl
build/equiv.sha: $(LAYOUT_RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp,build/layout/placed.v build/synth/hints/hints.lec $(EQUIVALENCE_SCRIPT) $(RTL),QUEUES=$(QUEUES))

build/equiv/pass: build/equiv.sha
	rm -rf build/equiv
	$(call prove_equivalence,build/layout/placed.v,build/synth/hints,build/equiv)
	touch $@

equiv: build/equiv/pass

# the same check on a netlist with one pass-through inverter made a buffer, which must fail
build/equiv_bad/dakara_sq.v: build/synth/dakara_sq.v
	mkdir -p $(@D)
	sed '0,/INVx1_ASAP7_75t_R \\u_pt\./s//BUFx2_ASAP7_75t_R \\u_pt./' $< > $@
	! cmp -s $< $@

equiv-bad: build/equiv_bad/dakara_sq.v
	rm -rf build/equiv_bad/run
	$(call refute_equivalence,$<,build/synth/hints,build/equiv_bad/run)

# constraints and taps on the placed layout
early: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early build/layout/placed.def

check-floorplan: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	python3 scripts/check_floorplan.py build/layout

# the same check on a floorplan that breaks its targets, which must fail
check-floorplan-bad: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	! python3 scripts/check_floorplan.py --config tests/cases/floorplan_bad/config.mk build/layout

layout-picture: doc/layout.png doc/layout_routed.png

# the released layout's placement is that of its base, release 1.4
doc/layout.png: build/base/final.sha
	LAYOUT_DEF=$(BASE_LAYOUT)/placed.def LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl

doc/layout_routed.png: $(FINAL_RESULTS)/6_final.def
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_MARKS='u_sched.eco*' QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_picture.tcl

# surviving mutants of other draws proved equivalent at their module's outputs, and wrong mutants that must fail
.PHONY: proof-mutants
proof-mutants:
	python3 scripts/mutant_proof.py
	! python3 scripts/mutant_proof.py --bad --name reset_bypass > /dev/null
	! python3 scripts/mutant_proof.py --bad --name mbist_drain > /dev/null
	! python3 scripts/mutant_proof.py --bad --name completion_clamp > /dev/null
	! python3 scripts/mutant_proof.py --bad --name map_miss_page > /dev/null
	! python3 scripts/mutant_proof.py --bad --name map_table_page > /dev/null
	! python3 scripts/mutant_proof.py --bad --name sched_entry_written > /dev/null

# hand-off views of the final database
VIEWS := build/views
VIEW_MODES := func func_sw_off scan_shift mbist
VIEW_CORNERS := slow fast typical
FINAL_DATABASE := $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.gds
VIEW_SETTINGS = FINAL_RESULTS=$(abspath $(FINAL_RESULTS)) VIEWS_DIR=$(CURDIR)/$(VIEWS) PROJECT_ROOT=$(CURDIR) \
  SIGNOFF_CONFIG=$(CURDIR)/$(SIGNOFF_CONFIG)
VIEW_FILES := $(VIEWS)/dakara_sq.gds $(VIEWS)/dakara_sq.v $(VIEWS)/dakara_sq_pg.v \
  $(VIEWS)/dakara_sq_slow.spef $(VIEWS)/dakara_sq_fast.spef \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/sdc/$(mode).sdc $(VIEWS)/sdc/$(mode).same) \
  $(VIEWS)/dakara_sq.upf $(VIEWS)/dakara_sq.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dakara_sq_$(corner).lib) \
  $(VIEWS)/dakara_sq_pins.rst
.PHONY: views views-bad

views: $(VIEW_FILES) views-bad

# the signed-off stream itself, merged with the macros' layouts
$(VIEWS)/dakara_sq.gds: $(FINAL_DATABASE)
	@mkdir -p $(@D)
	ln -sfn $(abspath $(FINAL_RESULTS))/6_final.gds $@

$(VIEWS)/dakara_sq.v $(VIEWS)/dakara_sq_pg.v &: $(FINAL_DATABASE) flow/views/netlist.tcl flow/views/supply_pins.tcl \
  $(SIGNOFF_CONFIG)
	@mkdir -p $(@D)
	$(call run_view_script,flow/views/netlist.tcl,views_netlist,$(VIEW_SETTINGS))

# the eco's extraction of the final DEF; the kit's rules hold one model, so both corners get it
$(VIEWS)/dakara_sq_slow.spef $(VIEWS)/dakara_sq_fast.spef &: $(FINAL_DATABASE) flow/views/parasitics.tcl flow/eco/extract.tcl
	@mkdir -p $(@D)
	$(call run_view_script,flow/views/parasitics.tcl,views_parasitics,$(VIEW_SETTINGS))

$(VIEWS)/dakara_sq.lef: $(FINAL_DATABASE) flow/views/abstract.tcl flow/views/supply_pins.tcl $(SIGNOFF_CONFIG)
	@mkdir -p $(@D)
	$(call run_view_script,flow/views/abstract.tcl,views_abstract,$(VIEW_SETTINGS))

# each mode's constraints written out, then timed from the original and from the copy
$(VIEWS)/sdc/%.sdc: $(FINAL_DATABASE) $(VIEWS)/dakara_sq_slow.spef constraints/*.sdc flow/views/sdc.tcl
	@mkdir -p $(@D)
	$(call run_view_script,flow/views/sdc.tcl,views_sdc_$*,$(VIEW_SETTINGS) MODE=$*)

$(VIEWS)/sdc/%.same: $(VIEWS)/sdc/%.sdc flow/views/slack.tcl
	$(call run_view_script,flow/views/slack.tcl,views_slack_$*_original,$(VIEW_SETTINGS) \
	  SLACK_SDC=constraints/$*.sdc SLACK_REPORT=$(VIEWS)/sdc/$*_original.rpt)
	$(call run_view_script,flow/views/slack.tcl,views_slack_$*_written,$(VIEW_SETTINGS) \
	  SLACK_SDC=$< SLACK_REPORT=$(VIEWS)/sdc/$*_written.rpt)
	diff $(VIEWS)/sdc/$*_original.rpt $(VIEWS)/sdc/$*_written.rpt > $@

# each mode timed one corner a session, as sign-off reads it, from the original and from the copy
SDC_CORNER_REPORTS := $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,\
  $(VIEWS)/sdc_corners/$(mode)_$(corner)_original.rpt $(VIEWS)/sdc_corners/$(mode)_$(corner)_written.rpt))
sdc_corner = $(lastword $(subst _, ,$(1)))
sdc_mode = $(patsubst %_$(call sdc_corner,$(1)),%,$(1))
.PHONY: views-sdc-corners

views-sdc-corners: $(SDC_CORNER_REPORTS) scripts/sdc_corner_compare.py
	python3 scripts/sdc_corner_compare.py $(VIEWS)/sdc_corners

$(VIEWS)/sdc_corners/%_original.rpt: $(FINAL_DATABASE) $(VIEWS)/dakara_sq_slow.spef constraints/*.sdc flow/views/slack.tcl
	@mkdir -p $(@D)
	$(call run_view_script,flow/views/slack.tcl,views_corner_$*_original,$(VIEW_SETTINGS) \
	  SLACK_CORNERS=$(call sdc_corner,$*) SLACK_SDC=constraints/$(call sdc_mode,$*).sdc SLACK_REPORT=$@)

$(VIEWS)/sdc_corners/%_written.rpt: $(foreach mode,$(VIEW_MODES),$(VIEWS)/sdc/$(mode).sdc) flow/views/slack.tcl
	@mkdir -p $(@D)
	$(call run_view_script,flow/views/slack.tcl,views_corner_$*_written,$(VIEW_SETTINGS) \
	  SLACK_CORNERS=$(call sdc_corner,$*) SLACK_SDC=$(VIEWS)/sdc/$(call sdc_mode,$*).sdc SLACK_REPORT=$@)

# Liberty models at each corner, one session a corner
# The extraction rules hold one model, so the typical corner reads the slow extraction.
$(VIEWS)/dakara_sq_%.lib: $(FINAL_DATABASE) $(VIEWS)/dakara_sq_slow.spef $(VIEWS)/sdc/func.sdc flow/views/timing_model.tcl
	$(call run_view_script,flow/views/timing_model.tcl,views_model_$*,$(VIEW_SETTINGS) CORNER=$* \
	  MODEL_SPEF=$(CURDIR)/$(VIEWS)/dakara_sq_$(if $(filter fast,$*),fast,slow).spef)

# the project's power intent with the domain's cells, clamped wires and clamp enable of the flat netlist
$(VIEWS)/dakara_sq.upf: $(FINAL_DATABASE) upf/dakara_sq.upf flow/views/upf.tcl
	@mkdir -p $(@D)
	$(call run_view_script,flow/views/upf.tcl,views_upf,$(VIEW_SETTINGS))

# pin table, once the abstract's pins agree with the layout's
$(VIEWS)/dakara_sq_pins.rst: $(VIEWS)/dakara_sq.lef $(FINAL_DATABASE) scripts/pin_table.py
	python3 scripts/pin_table.py $(VIEWS)/dakara_sq.lef $(FINAL_RESULTS)/6_final.def > $@

# port paths of the Liberty models, read by OpenSTA in a wrapper, against the flat design
VIEW_PATHS := $(foreach corner,slow fast,$(VIEWS)/compare/flat_$(corner).rpt $(VIEWS)/compare/model_$(corner).rpt)
PORT_PATH_TOLERANCE ?= 1.5
# rst_n's budget is a maximum delay from the pin that ignores clock latency (constraints/reset.sdc), which
# the model can only give as a setup arc to the clk pin, so its slack there is larger by about the
# insertion delay. The clock arcs to scan_out[14] and scan_out[15] pass the clamp enable's NOR2, whose
# other input is test_mode. The model writes them for test_mode at its max_transition (306 ps at SS),
# because an arc from clk cannot follow another pin's slew, so their model slack is up to 2.6 ps smaller.
PORT_PATH_EXCEPT := rst_n 'scan_out[14]' 'scan_out[15]'
.PHONY: views-paths

views-paths: $(VIEW_PATHS) scripts/port_paths_compare.py
	python3 scripts/port_paths_compare.py $(VIEWS)/compare --tolerance $(PORT_PATH_TOLERANCE) \
	  --except $(PORT_PATH_EXCEPT)

$(VIEWS)/compare/flat_%.rpt: $(VIEWS)/dakara_sq_%.lib flow/views/port_paths.tcl
	@mkdir -p $(@D)
	$(call run_view_script,flow/views/port_paths.tcl,views_paths_flat_$*,$(VIEW_SETTINGS) SIDE=flat CORNER=$*)

$(VIEWS)/compare/model_%.rpt: $(VIEWS)/dakara_sq_%.lib $(VIEWS)/dakara_sq.v flow/views/port_paths.tcl
	@mkdir -p $(@D)
	VIEWS_DIR=$(CURDIR)/$(VIEWS) SIDE=model CORNER=$* sta -no_init -no_splash -exit -threads 4 flow/views/port_paths.tcl \
	  > $(VIEWS)/compare/model_$*.log 2>&1 || { tail $(VIEWS)/compare/model_$*.log; exit 1; }

# the same on an abstract with pass-through pin 0 moved, which must fail
views-bad: $(VIEWS)/dakara_sq.lef
	@mkdir -p $(VIEWS)/bad
	sed '/^  PIN pt_out\[0\]$$/,/^  END/s/RECT  [0-9.]*/RECT  9.000/' $< > $(VIEWS)/bad/dakara_sq.lef
	! cmp -s $< $(VIEWS)/bad/dakara_sq.lef
	! python3 scripts/pin_table.py $(VIEWS)/bad/dakara_sq.lef $(FINAL_RESULTS)/6_final.def > /dev/null 2> $(VIEWS)/bad/pins.log
	grep -q 'pt_in\[0\] and pt_out\[0\] lie at different x' $(VIEWS)/bad/pins.log

# own simulation checks: isolation with VDD_SW off, memory test, scan shift
OWN_CHECK = python3 scripts/$(1) --simulator '$(OWN_SIMULATE)' --work build/own/$(2)
FINAL_NETLIST ?= $(FINAL_RESULTS)/6_final.v
OWN_CHECKS := check-sw-off check-sw-off-netlist check-sw-off-placed check-sw-off-final check-sw-off-bad \
  check-sw-off-random check-sw-off-final-random check-sw-off-random-bad \
  check-mbist check-mbist-netlist check-mbist-final check-mbist-bad check-scan check-scan-bad \
  check-vt check-vt-bad check-clock
.PHONY: check-own $(OWN_CHECKS) check-ir check-ir-bad check-clock hold-report

check-sw-off:
	$(call OWN_CHECK,sw_off_check.py,sw_off_rtl)

check-sw-off-netlist: build/synth/dakara_sq.v
	$(call OWN_CHECK,sw_off_check.py,sw_off_synth) --netlist build/synth/dakara_sq.v

check-sw-off-placed: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	$(call OWN_CHECK,sw_off_check.py,sw_off_placed) --netlist build/layout/placed.v --def build/layout/placed.def

check-sw-off-final: $(FINAL_NETLIST)
	$(call OWN_CHECK,sw_off_check.py,sw_off_final) --netlist $(FINAL_NETLIST) --def $(FINAL_RESULTS)/6_final.def

check-sw-off-bad:
	$(call OWN_CHECK,sw_off_check.py,sw_off_bad) --isolation-off

check-sw-off-random:
	$(call OWN_CHECK,sw_off_check.py,sw_off_random) --random

check-sw-off-final-random: $(FINAL_NETLIST)
	$(call OWN_CHECK,sw_off_check.py,sw_off_final_random) --random --netlist $(FINAL_NETLIST) --def $(FINAL_RESULTS)/6_final.def

check-sw-off-random-bad:
	$(call OWN_CHECK,sw_off_check.py,sw_off_random_bad) --random --isolation-off

check-mbist:
	$(call OWN_CHECK,mbist_check.py,mbist_rtl)

check-mbist-netlist: build/synth/dakara_sq.v
	$(call OWN_CHECK,mbist_check.py,mbist_synth) --netlist build/synth/dakara_sq.v

check-mbist-final: $(FINAL_NETLIST)
	$(call OWN_CHECK,mbist_check.py,mbist_final) --netlist $(FINAL_NETLIST)

check-mbist-bad: build/synth/dakara_sq.v
	$(call OWN_CHECK,mbist_check.py,mbist_bad) --netlist build/synth/dakara_sq.v --stuck 'u_pbuf.u_bank[1].u_high.u_macro'

check-scan: $(FINAL_NETLIST)
	$(call OWN_CHECK,scan_check.py,scan) --netlist $(FINAL_NETLIST) --chains $(CHANGE_DIR)/scan_chains.json

check-scan-bad: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	$(call OWN_CHECK,scan_check.py,scan_bad) --netlist build/layout/placed.v --chains build/layout/scan_chains.json --length-error 1

# SLVT share of the final netlist, and the same on a netlist that breaks it
check-vt: $(FINAL_NETLIST)
	python3 scripts/vt_share.py $(FINAL_NETLIST)

check-vt-bad:
	@mkdir -p build/own
	python3 scripts/vt_share.py tests/cases/vt_share_bad/netlist.v > build/own/vt_bad.log; test $$? -eq 1
	grep -q 'SLVT 66.7% against 32%: FAIL' build/own/vt_bad.log

# insertion delay, skew and port registers of the routed clock tree, one corner a session
check-clock: $(FINAL_RESULTS)/6_final.gds
	$(call run_layout,run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl CLOCK_STAGE=6_final CORNERS=slow FLOW_VARIANT=$(FINAL_VARIANT) \
	  CLOCK_SPEF=$(CURDIR)/$(FINAL_RESULTS)/6_eco_final.spef RUN_LOG_NAME_STEM=clock_slow)
	$(call run_layout,run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl CLOCK_STAGE=6_final CORNERS=fast FLOW_VARIANT=$(FINAL_VARIANT) \
	  CLOCK_SPEF=$(CURDIR)/$(FINAL_RESULTS)/6_eco_final.spef RUN_LOG_NAME_STEM=clock_fast)

# hold cells of the final database by group and stage, the worst paths of each group with the hold
# cells taken out, and the layout's figures; a report, not a check
HOLD_REPORT := $(CURDIR)/build/own/hold_cells.rpt
hold-report: $(FINAL_RESULTS)/6_final.gds
	@mkdir -p build/own
	$(call run_layout,run RUN_SCRIPT=$(CURDIR)/scripts/hold_cells.tcl HOLD_STAGE=6_final FLOW_VARIANT=$(FINAL_VARIANT) \
	  HOLD_REPORT=$(HOLD_REPORT) RUN_LOG_NAME_STEM=hold_cells)
	$(call run_layout,run RUN_SCRIPT=$(CURDIR)/scripts/hold_paths.tcl HOLD_STAGE=6_final FLOW_VARIANT=$(FINAL_VARIANT) \
	  CORNERS=fast HOLD_SPEF=$(CURDIR)/$(FINAL_RESULTS)/6_eco_final.spef HOLD_ENDS=$(HOLD_REPORT).ends \
	  HOLD_MODE=func HOLD_REPORT=$(CURDIR)/build/own/hold_paths_func.rpt RUN_LOG_NAME_STEM=hold_paths_func)
	$(call run_layout,run RUN_SCRIPT=$(CURDIR)/scripts/hold_paths.tcl HOLD_STAGE=6_final FLOW_VARIANT=$(FINAL_VARIANT) \
	  CORNERS=fast HOLD_SPEF=$(CURDIR)/$(FINAL_RESULTS)/6_eco_final.spef HOLD_ENDS=$(HOLD_REPORT).ends \
	  HOLD_MODE=scan_shift HOLD_REPORT=$(CURDIR)/build/own/hold_paths_scan_shift.rpt RUN_LOG_NAME_STEM=hold_paths_scan_shift)
	python3 scripts/layout_figures.py build/layout $(HOLD_REPORT) | tee build/own/layout_figures.txt

check-own: base-bad $(OWN_CHECKS)

# continuous integration
CI_CHECKS := lock,design,bench,coverage,mutants

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS)

ci: ci-bench bench-q20-refill place equiv early check-floorplan

# every stage from the sources, the own checks, then the whole sign-off and the drop at 1.25
# times the workload's power, restated from its report
SIGNOFF_FLAGS ?=

signoff: eco views check-own check-ir-bad bench-q20-refill
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); status=$$?; $(MAKE) check-ir && exit $$status

SIGNOFF_REPORT ?= build/signoff/dakara_sq/report.json

check-ir:
	python3 scripts/ir_restate.py $(SIGNOFF_REPORT)

# the drops of a report whose VSS fails at 1.25 times the power
check-ir-bad:
	@mkdir -p build/own
	python3 scripts/ir_restate.py tests/cases/ir_restate_bad/report.json > build/own/ir_bad.log; test $$? -eq 1
	grep -q "VSS .* FAIL" build/own/ir_bad.log

# protocol models, outside continuous integration
model:
	$(MAKE) -C protocol

# testbench in both simulators
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')
PERIOD_NS := 0.938

# The kit's macro models OR each write into the old word, so the bench runs on copies that
# replace it, made at run time.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
MACRO_MODELS := $(patsubst %,build/bench/models/%.v,fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32) \
  rtl/fakeram7_64x256.sv
CELL_MODELS := -v $(KIT_VERILOG)/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  -v $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIMULATION_SOURCES := $(RTL) $(MACRO_MODELS) $(CELL_MODELS) $(TB)

build/bench/models/%.v: $(KIT_VERILOG)/%.v
	mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	! cmp -s $< $@

# A run passes when the last line that the bench prints is BENCH PASS, ahead of the
# simulator's own closing lines (those that begin with a dash), and it printed no BENCH FAIL.
bench_check = grep -v '^- ' $(1) | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1) \
  || { tail $(1) $(2); exit 1; }

bench: $(foreach run,$(BENCH_RUNS),build/bench/verilator/$(run).pass build/bench/simulator/$(run).pass)
	@test -n "$(BENCH_RUNS)" || { echo "design.json lists no bench runs"; exit 1; }

build/bench/verilator/sq_tb: $(RTL) $(MACRO_MODELS) $(TB)
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module sq_tb \
	  --Mdir build/bench/verilator/obj -o ../sq_tb $(SIMULATION_SOURCES) > build/bench/verilator/build.log 2>&1 \
	  || { tail build/bench/verilator/build.log; exit 1; }

build/bench/verilator/%.pass: build/bench/verilator/sq_tb FORCE
	build/bench/verilator/sq_tb $(subst $(comma), ,$*) +period_ns=$(PERIOD_NS) > $(@:.pass=.log) 2> $(@:.pass=.err) || true
	$(call bench_check,$(@:.pass=.log),$(@:.pass=.err))
	touch $@

build/bench/simulator/%.pass: $(RTL) $(MACRO_MODELS) $(TB) FORCE
	@mkdir -p $(@D)
	$(call simulate,$(@:.pass=.log),$(@:.pass=.err),$(subst $(comma), ,$*) +period_ns=$(PERIOD_NS),1) || true
	$(call bench_check,$(@:.pass=.log),$(@:.pass=.err))
	touch $@

comma := ,

# spill, churn, random and refill_stop runs at 20 queues. The bench may not set the design's
# parameters, so it runs on a copy of the top whose default is 20, made at build time.
BENCH_JOBS ?= 4

# Ingress while one queue drains through refill, at 20 queues with that queue first, in the middle and
# last. Continuous integration runs it, and sign-off as the own test of the fault that lets refill take
# the frame ingress waits for.
REFILL_STOP_RUNS := +test=refill_stop,+queue=0 +test=refill_stop,+queue=9 +test=refill_stop,+queue=19
BENCH_Q20_RUNS := +test=spill +test=churn +test=random,+seed=1 $(REFILL_STOP_RUNS)

bench-q20: $(foreach run,$(BENCH_Q20_RUNS),build/bench_q20/$(run).pass)

bench-q20-refill: $(foreach run,$(REFILL_STOP_RUNS),build/bench_q20/$(run).pass)

build/bench_q20/dakara_sq.sv: rtl/dakara_sq.sv
	mkdir -p $(@D)
	sed 's/parameter int QUEUES = 12$$/parameter int QUEUES = 20/' $< > $@
	! cmp -s $< $@

build/bench_q20/sq_tb: build/bench_q20/dakara_sq.sv $(RTL) $(MACRO_MODELS) $(TB)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) --top-module sq_tb \
	  --Mdir build/bench_q20/obj -o ../sq_tb $(subst rtl/dakara_sq.sv,$<,$(SIMULATION_SOURCES)) \
	  > build/bench_q20/build.log 2>&1 || { tail build/bench_q20/build.log; exit 1; }

build/bench_q20/%.pass: build/bench_q20/sq_tb FORCE
	build/bench_q20/sq_tb $(subst $(comma), ,$*) +period_ns=$(PERIOD_NS) > $(@:.pass=.log) 2> $(@:.pass=.err) || true
	$(call bench_check,$(@:.pass=.log),$(@:.pass=.err))
	touch $@

clean:
	rm -rf build/synth build/layout build/equiv* build/bench build/own build/signoff

FORCE:
