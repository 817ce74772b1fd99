SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

BUILD := build

include tools/synth.mk
include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
include scripts/pictures.mk

.PHONY: help ci bench xcheck unit-%

help:
	@echo "ci            what continuous integration runs (the test command)"
	@echo "unit-NAME     a unit bench: datapath engine replay ingress regs"
	@echo "bench         every run of the top-level testbench in the simulator"
	@echo "xcheck        four-state reset check of the control outputs"
	@echo "model         the Murphi models of the replay rules"
	@echo "synth equiv   synthesis, and its equivalence with the RTL"
	@echo "flow          floorplan through detailed placement"
	@echo "eco1-*        release 1.1 (ECO 1): eco1-src eco1-bench eco1-layout eco1-checks eco1-signoff"
	@echo "power1-*      release 1.2 (power recovery): power1-layout power1-checks power1-analysis power1-power power1-signoff"
	@echo "g1200-*       speed grade 1200 (release 2.0): g1200-src g1200-bench g1200-synth g1200-flow g1200-layout g1200-checks g1200-signoff g1200-handoff"
	@echo "spare-*       the grade with spare cells (release 2.1): spare-layout spare-checks spare-signoff"
	@echo "eco2-*        ECO 2 on it (release 2.1): eco2-src eco2-bench eco2-synth eco2-layout eco2-checks eco2-signoff eco2-handoff"
	@echo "portrait-*    the portrait derivative (release 3.0): portrait-place portrait-layout portrait-checks portrait-signoff portrait-handoff"
	@echo "eco3-*        ECO 3 on 1.2, 2.1 and 3.0 (releases 1.3, 2.2, 3.1): eco3-src eco3-1x-src eco3-bench eco3-1x-bench eco3-layout eco3-checks eco3-signoff"
	@echo "handoff       hand-off views of releases 1.3, 2.2 and 3.1, each with its check"
	@echo "signoff       every stage to GDS, then the sign-off runs and the project checks of all ten configurations"

ci:
	bash scripts/ci.sh

BENCH_RUNS := workload:1 errors:2 slow:3 reread:4 switchover:5 resets:6 apb:7 low:8

bench:
	@for run in $(BENCH_RUNS); do \
	  $(SIM) $(SIM_FLAGS) -f tb/bench.f $(SIM_CELL_FLAGS) --top bongora_rsd_tb \
	    +test=$${run%%:*} +seed=$${run##*:} > $(BUILD)/bench_$${run%%:*}.log 2>&1; \
	  tail -1 $(BUILD)/bench_$${run%%:*}.log | grep -qx 'BENCH PASS' \
	    && echo "$${run%%:*}: pass" || { echo "$${run%%:*}: FAIL, log $(BUILD)/bench_$${run%%:*}.log"; exit 1; }; \
	done

xcheck:
	$(SIM) $(SIM_FLAGS) -f tb/bench.f tb/xcheck_tb.sv $(SIM_CELL_FLAGS) --top xcheck_tb > $(BUILD)/xcheck.log 2>&1 \
	  || { tail -20 $(BUILD)/xcheck.log; exit 1; }
	tail -1 $(BUILD)/xcheck.log | grep -qx 'XCHECK PASS' || { tail -20 $(BUILD)/xcheck.log; exit 1; }
	@echo "xcheck: pass"

# unit benches
unit-%:
	$(call sim_unit,$*)

-include murphi/model.mk
include eco/eco1.mk
include flow/power1.mk
include grade1200/grade1200.mk
include grade1200/spare.mk
include eco/eco2.mk
include portrait/portrait.mk
include eco/eco3.mk

# README pictures from the final routed DEF
.PHONY: pictures
pictures:
	FLOW_DIR=$(FLOW_DIR) PICTURE_DEF=$(BACKEND_DIR)/11_eco.def PICTURE_DIR=doc/figures QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init scripts/doc_pictures.tcl > $(BUILD)/pictures.log 2>&1 || { tail -5 $(BUILD)/pictures.log; exit 1; }
	test -s doc/figures/layout.png && test -s doc/figures/congestion.png
