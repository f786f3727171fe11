include tools/tools.mk

QUEUES ?= 12
SIGNOFF_CONFIG := signoff/dakara_sq.toml

# sources as the design description lists them
design = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
RTL := $(call design,["files"])
TB := $(call design,["bench"]["files"])

.PHONY: all synth place final eqcheck eqcheck-bad early check-floorplan check-floorplan-bad layout-picture \
  ci ci-bench signoff model bench bench-q20 clean FORCE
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
build/layout/inputs.sha: build/synth/dakara_sq.v FORCE
	$(call stamp,build/synth/dakara_sq.v constraints/*.sdc $(wildcard flow/*.mk flow/*/*.tcl flow/*/*.py upf/*.upf),$(LAYOUT_VERSION))

$(LAYOUT_RESULTS)/3_3_place_gp.odb: build/layout/inputs.sha
	rm -rf build/layout/results build/layout/logs build/layout/reports build/layout/objects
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

# placed netlist against the rtl
build/eqcheck.sha: $(LAYOUT_RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp,build/layout/placed.v build/synth/hints/hints.lec tools/eqcheck.sh $(RTL),QUEUES=$(QUEUES))

build/eqcheck/pass: build/eqcheck.sha
	rm -rf build/eqcheck
	$(call prove_equivalence,build/layout/placed.v,build/synth/hints,build/eqcheck)
	touch $@

eqcheck: build/eqcheck/pass

# the same check on a netlist with one pass-through inverter made a buffer, which must fail
build/eqcheck_bad/dakara_sq.v: build/synth/dakara_sq.v
	mkdir -p $(@D)
	sed '0,/INVx1_ASAP7_75t_R \\u_pt\./s//BUFx2_ASAP7_75t_R \\u_pt./' $< > $@
	! cmp -s $< $@

eqcheck-bad: build/eqcheck_bad/dakara_sq.v
	rm -rf build/eqcheck_bad/run
	$(call refute_equivalence,$<,build/synth/hints,build/eqcheck_bad/run)

# constraints and taps on the placed layout
early: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early build/layout/placed.def

check-floorplan: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	python3 scripts/check_floorplan.py build/layout

# the same check on a floorplan that breaks its targets, which must fail
check-floorplan-bad: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	! python3 scripts/check_floorplan.py --config tests/cases/floorplan_bad/config.mk build/layout

layout-picture: doc/layout.png doc/layout_routed.png

doc/layout.png: build/layout/placed.def
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl

doc/layout_routed.png: $(LAYOUT_RESULTS)/6_final.def
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl

# own simulation checks: isolation with VDD_SW off, memory test, scan shift
OWN_CHECK = python3 scripts/$(1) --simulator '$(OWN_SIMULATE)' --work build/own/$(2)
FINAL_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
OWN_CHECKS := check-sw-off check-sw-off-netlist check-sw-off-placed check-sw-off-final check-sw-off-bad \
  check-mbist check-mbist-netlist check-mbist-final check-mbist-bad check-scan check-scan-bad \
  check-vt check-vt-bad check-clock
.PHONY: check-own $(OWN_CHECKS) check-ir check-ir-bad check-clock

check-sw-off:
	$(call OWN_CHECK,sw_off_check.py,sw_off_rtl)

check-sw-off-netlist: build/synth/dakara_sq.v
	$(call OWN_CHECK,sw_off_check.py,sw_off_synth) --netlist build/synth/dakara_sq.v

check-sw-off-placed: $(LAYOUT_RESULTS)/3_3_place_gp.odb
	$(call OWN_CHECK,sw_off_check.py,sw_off_placed) --netlist build/layout/placed.v --def build/layout/placed.def

check-sw-off-final: $(FINAL_NETLIST)
	$(call OWN_CHECK,sw_off_check.py,sw_off_final) --netlist $(FINAL_NETLIST) --def $(LAYOUT_RESULTS)/6_final.def

check-sw-off-bad:
	$(call OWN_CHECK,sw_off_check.py,sw_off_bad) --isolation-off

check-mbist:
	$(call OWN_CHECK,mbist_check.py,mbist_rtl)

check-mbist-netlist: build/synth/dakara_sq.v
	$(call OWN_CHECK,mbist_check.py,mbist_synth) --netlist build/synth/dakara_sq.v

check-mbist-final: $(FINAL_NETLIST)
	$(call OWN_CHECK,mbist_check.py,mbist_final) --netlist $(FINAL_NETLIST)

check-mbist-bad: build/synth/dakara_sq.v
	$(call OWN_CHECK,mbist_check.py,mbist_bad) --netlist build/synth/dakara_sq.v --stuck 'u_pbuf.u_bank[1].u_high.u_macro'

check-scan: $(FINAL_NETLIST)
	$(call OWN_CHECK,scan_check.py,scan) --netlist $(FINAL_NETLIST) --chains build/layout/scan_chains.json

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
check-clock: $(LAYOUT_RESULTS)/6_final.gds
	$(call run_layout,run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl CLOCK_STAGE=6_final CORNERS=slow \
	  CLOCK_SPEF=$(CURDIR)/$(LAYOUT_RESULTS)/6_final.spef RUN_LOG_NAME_STEM=clock_slow)
	$(call run_layout,run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl CLOCK_STAGE=6_final CORNERS=fast \
	  CLOCK_SPEF=$(CURDIR)/$(LAYOUT_RESULTS)/6_final.spef RUN_LOG_NAME_STEM=clock_fast)

check-own: $(OWN_CHECKS)

# continuous integration
CI_CHECKS := lock,design,bench,coverage,mutants

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS)

ci: ci-bench place eqcheck early check-floorplan

# every stage from the sources, the own checks, then the whole sign-off and the drop at 1.25
# times the workload's power, restated from its report
SIGNOFF_FLAGS ?=

signoff: final check-own check-ir-bad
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

# spill, churn and random runs at 20 queues, outside sign-off. The bench may not set the design's
# parameters, so it runs on a copy of the top whose default is 20, made at build time.
BENCH_Q20_RUNS := +test=spill +test=churn +test=random,+seed=1
BENCH_JOBS ?= 4

bench-q20: $(foreach run,$(BENCH_Q20_RUNS),build/bench_q20/$(run).pass)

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
	rm -rf build/synth build/layout build/eqcheck* build/bench build/bench_q20 build/own build/signoff

FORCE:
