# Speed grade 1200 (release 2.0): the function of release 1.1 with clk_hbm
# at 1.2 GHz. Its sources are a copy of ECO 1's with the grade's patches
# applied, and it has its own constraint set, build folder and
# configuration. ECO1_* come from eco/eco1.mk, included ahead of this file.
G1200_DIR     := $(BUILD)/g1200
G1200_SRC     := $(G1200_DIR)/src
G1200_PATCHES := $(sort $(wildcard grade1200/g1200_*.patch))
G1200_SDC_DIR := constraints/g1200
G1200_SDC     := $(G1200_SDC_DIR)/bongora_rsd_full.sdc
G1200_CONFIG  := signoff/bongora_rsd_1200.toml

# the clk_hbm period, read from the one line of the constraint set that
# holds it, in ps and ns
G1200_PERIOD_PS := $(shell sed -n 's/^set hbm_period \([0-9.]*\)$$/\1/p' $(G1200_SDC_DIR)/bongora_rsd_period.sdc)
G1200_PERIOD_NS := $(shell python3 -c 'print(round($(G1200_PERIOD_PS) / 1000, 4))')

# the ECO 1 runs and the runs that the grade adds, at the grade's period.
# Sign-off takes at most 12 runs from a design file, so slow_mix_long, the
# long random run, is left out of the grade's and runs here and in CI.
G1200_BENCH_RUNS := $(ECO1_BENCH_RUNS) slow_mix:11 slow_burst:12 slow_mix_long:13
G1200_LONG_RUNS  := slow_mix_long:13

.PHONY: g1200-src g1200-bench g1200-bench-long g1200-synth g1200-equiv g1200-period

g1200-period:
	@test -n "$(G1200_PERIOD_PS)" || { echo "g1200: no hbm_period line in $(G1200_SDC_DIR)/bongora_rsd_period.sdc"; exit 1; }
	@echo "speed grade 1200: clk_hbm period $(G1200_PERIOD_PS) ps"

# The copy holds ECO 1's sources with the grade's patches, and the grade's
# constraint set in place of the 1.0 set, so that synthesis reads it.
g1200-src: g1200-period eco1-src
	rm -rf $(G1200_SRC)
	mkdir -p $(G1200_DIR)
	cp -r $(ECO1_SRC) $(G1200_SRC)
	@for patch in $(G1200_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s -d $(G1200_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rm -rf $(G1200_SRC)/constraints
	cp -r $(G1200_SDC_DIR) $(G1200_SRC)/constraints

g1200-bench g1200-bench-long: g1200-src
	@mkdir -p $(G1200_DIR)/bench
	@for run in $(if $(filter g1200-bench-long,$@),$(G1200_LONG_RUNS),$(G1200_BENCH_RUNS)); do \
	  log=$(G1200_DIR)/bench/bench_$${run%%:*}.log; \
	  $(call sim_bench_in,$(G1200_SRC),$${run%%:*},$${run##*:},+period_ns=$(G1200_PERIOD_NS)) > $$log 2>&1; \
	  tail -1 $$log | grep -qx 'BENCH PASS' \
	    && echo "$${run%%:*}: pass" || { echo "$${run%%:*}: FAIL, log $$log"; exit 1; }; \
	done

# mutant_bench SOURCES, NAME, PATCH, MESSAGE, RUNS, PLUSARGS: the bench runs
# on a copy of SOURCES with a mutant of sign-off's draw applied from
# tests/cases. A run that ends without a verdict stops it; the mutant counts
# as caught only if a run fails with MESSAGE, the bound assertion's.
MUTANT_DIR := $(BUILD)/mutants
define mutant_bench
@rm -rf $(MUTANT_DIR)/$(2)
@mkdir -p $(MUTANT_DIR)/$(2)
@cp -r $(1) $(MUTANT_DIR)/$(2)/src
@patch -p1 -s -d $(MUTANT_DIR)/$(2)/src --no-backup-if-mismatch < $(3)
@caught=0; total=0; \
for run in $(5); do \
  log=$(MUTANT_DIR)/$(2)/bench_$${run%%:*}.log; \
  total=$$((total + 1)); \
  $(call sim_bench_in,$(MUTANT_DIR)/$(2)/src,$${run%%:*},$${run##*:},$(6)) > $$log 2>&1; \
  verdict=$$(tail -1 $$log); \
  if [ "$$verdict" = "BENCH FAIL" ] && grep -q '$(4)' $$log; then \
    caught=$$((caught + 1)); echo "$(2) $${run%%:*}: fails on the assertion"; \
  elif [ "$$verdict" = "BENCH FAIL" ]; then \
    echo "$(2) $${run%%:*}: fails on other checks"; \
  elif [ "$$verdict" = "BENCH PASS" ]; then \
    echo "$(2) $${run%%:*}: passes"; \
  else \
    echo "$(2) $${run%%:*}: no verdict, log $$log"; exit 1; \
  fi; \
done; \
echo "$(2): $$caught of $$total runs fail on the assertion"; \
test $$caught -gt 0
endef

# mutants 6 and 13 of sign-off's draw on the grade's sources, which survive
# that draw, each caught by an assertion that the grade's bench binds into
# the dispatch or the RAM wrapper
.PHONY: g1200-mutants
g1200-mutants: g1200-src
	$(call mutant_bench,$(G1200_SRC),g1200_mutant_6,tests/cases/g1200_mutant_6.patch,dispatch walker,$(G1200_BENCH_RUNS),+period_ns=$(G1200_PERIOD_NS))
	$(call mutant_bench,$(G1200_SRC),g1200_mutant_13,tests/cases/g1200_mutant_13.patch,write clock is not in phase,$(G1200_BENCH_RUNS),+period_ns=$(G1200_PERIOD_NS))

g1200-synth: g1200-src
	$(call synth_in,$(G1200_SRC),$(G1200_DIR)/synth)

g1200-equiv: g1200-synth
	$(call equiv_in,$(G1200_DIR)/synth)

# layout: every stage of release 1.0's flow in the grade's folders, with the
# grade's settings on top of the flow's
G1200_FLOW     := $(G1200_DIR)/flow
G1200_BACKEND  := $(G1200_DIR)/backend
G1200_POWER    := $(G1200_DIR)/power
G1200_SETTINGS := grade1200/settings.tcl

# the pins of release 1.0, from its placed DEF
G1200_PIN_REFERENCE := $(BUILD)/flow/6_detail_place.def

G1200_LAYOUT_VARIABLES := FLOW_DIR=$(G1200_FLOW) BACKEND_DIR=$(G1200_BACKEND) \
  FLOW_NETLIST=$(G1200_DIR)/synth/bongora_rsd.v FLOW_SDC=$(G1200_SDC) FLOW_SETTINGS=$(G1200_SETTINGS) \
  FLOW_PIN_REFERENCE=$(G1200_PIN_REFERENCE)

.PHONY: g1200-flow g1200-finish g1200-eco g1200-layout g1200-recovery-inputs g1200-unit-slack

g1200-flow:
	$(MAKE) -f $(TOP_MAKEFILE) flow-detail-place
	$(MAKE) -f $(TOP_MAKEFILE) g1200-synth
	$(MAKE) -f $(TOP_MAKEFILE) $(G1200_LAYOUT_VARIABLES) flow

# g1200_rcx DATABASE, FOLDER: a routed database extracted by OpenROAD's
# extractor, as sign-off extracts it, redone when the DEF changes
define g1200_rcx
@hash=$$(cat $(1).def flow/12_handoff.tcl flow/settings.tcl | sha256sum | cut -d' ' -f1); \
if [ -f $(2)/bongora_rsd.spef ] && [ "$$(cat $(2)/hash 2>/dev/null)" = "$$hash" ]; then \
  echo "$(notdir $(1)) parasitics: inputs unchanged"; \
else \
  rm -f $(2)/hash $(2)/bongora_rsd.spef; \
  mkdir -p $(2); \
  echo "$(notdir $(1)) parasitics: running"; \
  FLOW_DIR=$(G1200_FLOW) BACKEND_DIR=$(dir $(1)) HANDOFF_STAGE=$(notdir $(1)) HANDOFF_DIR=$(2) \
    HANDOFF_VIEW=parasitics FLOW_SDC=$(G1200_SDC) \
    $(OPENROAD) -threads $(BACKEND_THREADS) -exit -no_init flow/12_handoff.tcl > $(2)/extract.log 2>&1 \
    || { tail -20 $(2)/extract.log; exit 1; }; \
  test -s $(2)/bongora_rsd.spef || { echo "$(notdir $(1)) parasitics: no SPEF"; exit 1; }; \
  echo $$hash > $(2)/hash; \
fi
endef

# The finish stage's timing uses the router's extraction, which reads more
# capacitance than sign-off, so the ECO stage times the finished layout
# with OpenROAD's extraction instead.
g1200-finish:
	$(MAKE) -f $(TOP_MAKEFILE) g1200-flow
	$(MAKE) -f $(TOP_MAKEFILE) $(G1200_LAYOUT_VARIABLES) backend-finish
	$(call g1200_rcx,$(G1200_BACKEND)/10_finish,$(G1200_BACKEND)/rcx_10_finish)

g1200-eco: g1200-finish
	$(MAKE) -f $(TOP_MAKEFILE) $(G1200_LAYOUT_VARIABLES) ECO_SPEF=$(G1200_BACKEND)/rcx_10_finish/bongora_rsd.spef backend-eco

# threshold-voltage recovery as the last stage, on the ECO's database, as in
# release 1.2
G1200_RECOVERY_VARIABLES := $(G1200_LAYOUT_VARIABLES) BACKEND_DIR=$(G1200_POWER) POWER1_BACKEND=$(G1200_POWER) \
  POWER1_START=$(G1200_BACKEND)/11_eco POWER1_SPEF=$(G1200_POWER)/rcx/bongora_rsd.spef \
  POWER1_PAIRS=$(G1200_POWER)/vt_pairs.tsv POWER1_LEAKAGE=$(G1200_POWER)/leakage_TT.tsv

g1200-recovery-inputs:
	@mkdir -p $(G1200_POWER)
	python3 scripts/check_vt_pairs.py --lef $(POWER1_VT_LEFS) --out $(G1200_POWER)/vt_pairs.tsv
	python3 scripts/cell_leakage.py --out $(G1200_POWER)/leakage_TT.tsv $(call power1_libs,TT)
	$(call g1200_rcx,$(G1200_BACKEND)/11_eco,$(G1200_POWER)/rcx)

g1200-layout: g1200-eco
	$(MAKE) -f $(TOP_MAKEFILE) g1200-recovery-inputs
	$(MAKE) -f $(TOP_MAKEFILE) $(G1200_RECOVERY_VARIABLES) $(G1200_POWER)/14_power1.odb

# worst setup slack by unit at SS in full mode: G1200_STAGE is a database
# without its suffix, G1200_SPEF its parasitics if routed
G1200_STAGE ?= $(G1200_FLOW)/6_detail_place
G1200_SPEF  ?=
g1200-unit-slack:
	@mkdir -p $(G1200_DIR)/analysis
	@set -o pipefail; CHECK_DB=$(G1200_STAGE).odb CHECK_SPEF=$(G1200_SPEF) CHECK_SDC_DIR=$(G1200_SDC_DIR) \
	  SLACK_OUT_DIR=$(G1200_DIR)/analysis FLOW_DIR=$(G1200_FLOW) $(if $(G1200_SPEF),SLACK_TREE_BUILT=1) \
	  $(PNR) -threads $(BACKEND_THREADS) -exit -no_init scripts/unit_slack.tcl 2>&1 \
	  | grep -v '^read \|^\[INFO' | tee $(G1200_DIR)/analysis/$(notdir $(G1200_STAGE)).unit_slack.txt

# The grade judges its one period everywhere: the design file, every bench
# run, and each mode's constraints as the timer reads them. The same check
# on release 1.0's constraint set must fail.
G1200_PERIOD_CHECK_DB ?= $(G1200_FLOW)/6_detail_place.odb
.PHONY: g1200-check-period
g1200-check-period:
	@rm -rf $(G1200_DIR)/period && mkdir -p $(G1200_DIR)/period/g1200 $(G1200_DIR)/period/release_1_0
	@for mode in full low shift; do \
	  for set in g1200:$(G1200_SDC_DIR) release_1_0:constraints; do \
	    SDC_MODE=$$mode CHECK_DB=$(G1200_PERIOD_CHECK_DB) CHECK_SDC_DIR=$${set#*:} SDC_OUT=$(G1200_DIR)/period/$${set%%:*} \
	      FLOW_DIR=$(G1200_FLOW) $(PNR) -threads 1 -exit -no_init scripts/write_mode_sdc.tcl \
	      > $(G1200_DIR)/period/$${set%%:*}/$$mode.log 2>&1 || { tail -5 $(G1200_DIR)/period/$${set%%:*}/$$mode.log; exit 1; }; \
	  done; \
	done
	python3 scripts/check_grade_period.py --period-file $(G1200_SDC_DIR)/bongora_rsd_period.sdc \
	  --design grade1200/design_1200.json --written $(addprefix $(G1200_DIR)/period/g1200/,full.sdc low.sdc shift.sdc)
	@echo "the same check on release 1.0's constraints, which it must refuse:"
	! python3 scripts/check_grade_period.py --period-file $(G1200_SDC_DIR)/bongora_rsd_period.sdc \
	  --design grade1200/design_1200.json --written $(addprefix $(G1200_DIR)/period/release_1_0/,full.sdc low.sdc shift.sdc)
	@echo "release 1.0's constraints refused, as they must be"

# The placed netlist proved equal to the grade's RTL, as equiv-placed does for
# release 1.0, with the reference read in the copy.
G1200_EQUIV_PLACED := $(G1200_DIR)/synth/equiv_placed
.PHONY: g1200-equiv-placed
g1200-equiv-placed:
	test -f $(G1200_FLOW)/6_detail_place.odb
	test -d $(G1200_DIR)/synth/equiv/in/stages
	rm -rf $(G1200_EQUIV_PLACED)
	mkdir -p $(G1200_EQUIV_PLACED)/in
	PLACED_DB=$(G1200_FLOW)/6_detail_place.odb PLACED_NETLIST=$(G1200_EQUIV_PLACED)/in/bongora_rsd.v \
	  $(PNR) -threads $(SYNTH_THREADS) -exit -no_init $(EQUIV_PLACED_NETLIST_SCRIPT) > $(G1200_EQUIV_PLACED)/netlist.log 2>&1 \
	  || { tail -20 $(G1200_EQUIV_PLACED)/netlist.log; exit 1; }
	cd $(G1200_SRC) && $(SYNTH) $(EQUIV_PLACED_REFERENCE_SCRIPT) $(abspath $(G1200_EQUIV_PLACED)) $(NUM_ENGINES) \
	  > $(abspath $(G1200_EQUIV_PLACED))/reference.log 2>&1 || { tail -20 $(abspath $(G1200_EQUIV_PLACED))/reference.log; exit 1; }
	cp -r $(G1200_DIR)/synth/equiv/in/stages $(G1200_EQUIV_PLACED)/in/
	cd $$(realpath $(G1200_EQUIV_PLACED)) && $(EQUIV) --config job.yaml

# four-state reset check of the grade's RTL, as xcheck does for release 1.0
.PHONY: g1200-xcheck
g1200-xcheck: g1200-src
	cd $(G1200_SRC) && $(SIM) $(SIM_FLAGS) -f tb/bench.f tb/xcheck_tb.sv $(SIM_CELL_FLAGS) --top xcheck_tb \
	  > $(abspath $(G1200_DIR))/xcheck.log 2>&1 || { tail -20 $(G1200_DIR)/xcheck.log; exit 1; }
	tail -1 $(G1200_DIR)/xcheck.log | grep -qx 'XCHECK PASS' || { tail -20 $(G1200_DIR)/xcheck.log; exit 1; }
	@echo "g1200 xcheck: pass"

# project checks of the grade on its recovered database, as for release 1.2,
# at the grade's period, with its own bench for the idle-power workload
G1200_MIN_PHASE_PS := $(shell python3 -c 'print(int($(G1200_PERIOD_PS) / 2))')
G1200_CHECKS_DIR := $(G1200_DIR)/checks
G1200_CHECK_VARIABLES := CHECK_BACKEND=$(G1200_POWER) CHECK_DB=$(G1200_POWER)/14_power1.odb \
  CHECKS_DIR=$(G1200_CHECKS_DIR) FLOW_SDC=$(G1200_SDC) FLOW_DIR=$(G1200_FLOW) FLOW_SETTINGS=$(G1200_SETTINGS) \
  CHECK_CHAINS=$(G1200_FLOW)/scan_chains.tsv CHECK_PERIOD=$(G1200_PERIOD_NS) CHECK_MIN_PHASE_PS=$(G1200_MIN_PHASE_PS) \
  CHECK_BENCH="$(addprefix $(G1200_SRC)/,$(sort $(wildcard tb/rsd_tb_*.sv)) tb/bongora_rsd_tb.sv)"

# the floorplan of release 1.2, which the grade must match pin for pin
G1200_FLOORPLAN_REFERENCE := $(POWER1_BACKEND)/14_power1.def

.PHONY: g1200-checks g1200-check-floorplan g1200-signoff
g1200-checks:
	@mkdir -p $(G1200_CHECKS_DIR)
	@status=0; \
	CHECK_SDC_DIR=$(G1200_SDC_DIR) $(CHECK_MAKE) -f $(TOP_MAKEFILE) -k $(G1200_CHECK_VARIABLES) $(ECO1_CHECKS) || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) g1200-check-floorplan || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) g1200-check-period G1200_PERIOD_CHECK_DB=$(G1200_POWER)/14_power1.odb || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) g1200-xcheck || status=1; \
	exit $$status

g1200-check-floorplan:
	CHECK_DB=$(G1200_POWER)/14_power1.odb CHECK_CHAINS=$(G1200_FLOW)/scan_chains.tsv FLOW_DIR=$(G1200_FLOW) FLOW_SDC=$(G1200_SDC) \
	  FLOW_SETTINGS=$(G1200_SETTINGS) \
	  $(PNR) -threads $(FLOW_THREADS) -exit -no_init scripts/check_floorplan.tcl
	python3 scripts/compare_floorplan.py $(G1200_POWER)/14_power1.def $(G1200_FLOORPLAN_REFERENCE)

g1200-signoff:
	$(MAKE) -f $(TOP_MAKEFILE) g1200-layout
	@status=0; \
	$(MAKE) -f $(TOP_MAKEFILE) g1200-equiv || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) g1200-equiv-placed || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) g1200-checks || status=1; \
	signoff run $(G1200_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# a unit bench on the grade's sources
g1200-unit-%: g1200-src
	cd $(G1200_SRC) && $(call sim_unit,$*)

# placement's floorplan against release 1.0's, for continuous integration
.PHONY: g1200-check-placed-floorplan
g1200-check-placed-floorplan:
	CHECK_DB=$(G1200_FLOW)/6_detail_place.odb CHECK_CHAINS=$(G1200_FLOW)/scan_chains.tsv FLOW_DIR=$(G1200_FLOW) \
	  FLOW_SDC=$(G1200_SDC) FLOW_SETTINGS=$(G1200_SETTINGS) $(PNR) -threads $(FLOW_THREADS) -exit -no_init scripts/check_floorplan.tcl
	python3 scripts/compare_floorplan.py $(G1200_FLOW)/6_detail_place.def $(G1200_PIN_REFERENCE)

# hand-off views of the grade from its recovered database, as for release 1.2
G1200_HANDOFF_SIGNOFF ?= $(BUILD)/signoff/bongora_rsd_1200/report.json
.PHONY: g1200-handoff
# layout first, on its own: with the views' FLOW_DIR its make placed
# release 1.0's netlist in the grade's folder on the way
g1200-handoff:
	$(MAKE) -f $(TOP_MAKEFILE) g1200-layout
	$(MAKE) -f $(TOP_MAKEFILE) handoff-views HANDOFF_DIR=$(G1200_DIR)/handoff HANDOFF_DB_DIR=$(G1200_POWER) \
	  HANDOFF_STAGE=14_power1 HANDOFF_SDC=$(G1200_SDC) HANDOFF_BACKEND= \
	  HANDOFF_SIGNOFF=$(G1200_HANDOFF_SIGNOFF) FLOW_DIR=$(G1200_FLOW) FLOW_SETTINGS=$(G1200_SETTINGS)

# README pictures of the grade from its recovered DEF
.PHONY: g1200-pictures
g1200-pictures:
	@mkdir -p $(G1200_DIR)/pictures
	FLOW_DIR=$(G1200_FLOW) FLOW_SETTINGS=$(G1200_SETTINGS) PICTURE_DEF=$(G1200_POWER)/14_power1.def \
	  PICTURE_DIR=$(G1200_DIR)/pictures QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init scripts/doc_pictures.tcl > $(G1200_DIR)/pictures/pictures.log 2>&1 \
	  || { tail -5 $(G1200_DIR)/pictures/pictures.log; exit 1; }
	cp $(G1200_DIR)/pictures/layout.png doc/figures/g1200_layout.png
	cp $(G1200_DIR)/pictures/congestion.png doc/figures/g1200_congestion.png
