# ECO 2 (release 2.1): the grade's sources with the patches of eco/eco2_*
# applied to a copy, its synthesis and its bench runs. The metal-only stage
# on the grade's layout with spare cells follows below. G1200_* come from
# grade1200/grade1200.mk and SPARE_* from grade1200/spare.mk, included
# ahead of this file.
ECO2_DIR     := $(BUILD)/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2_*.patch))
ECO2_CONFIG  := signoff/bongora_rsd_1200_eco2.toml

# the grade's runs; the ECO's cases are in presetn_stopped
ECO2_BENCH_RUNS := $(G1200_BENCH_RUNS)

.PHONY: eco2-src eco2-bench eco2-synth eco2-equiv eco2-xcheck

eco2-src: g1200-src
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_DIR)
	cp -r $(G1200_SRC) $(ECO2_SRC)
	@for patch in $(ECO2_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done

eco2-bench: eco2-src
	@mkdir -p $(ECO2_DIR)/bench
	@for run in $(ECO2_BENCH_RUNS); do \
	  log=$(ECO2_DIR)/bench/bench_$${run%%:*}.log; \
	  $(call sim_bench_in,$(ECO2_SRC),$${run%%:*},$${run##*:},+period_ns=$(G1200_PERIOD_NS)) > $$log 2>&1; \
	  tail -1 $$log | grep -qx 'BENCH PASS' \
	    && echo "$${run%%:*}: pass" || { echo "$${run%%:*}: FAIL, log $$log"; exit 1; }; \
	done

# ECO 2's bench on the grade's RTL (release 2.0), where presetn_stopped
# must fail
ECO2_RELEASE_2_0_SRC := $(ECO2_DIR)/src_release_2_0
.PHONY: eco2-bench-release-2-0
eco2-bench-release-2-0: g1200-src
	rm -rf $(ECO2_RELEASE_2_0_SRC)
	mkdir -p $(ECO2_DIR)
	cp -r $(G1200_SRC) $(ECO2_RELEASE_2_0_SRC)
	patch -p1 -s -d $(ECO2_RELEASE_2_0_SRC) --no-backup-if-mismatch < eco/eco2_tb.patch
	@mkdir -p $(ECO2_DIR)/bench
	@log=$(ECO2_DIR)/bench/bench_presetn_stopped_release_2_0.log; \
	$(call sim_bench_in,$(ECO2_RELEASE_2_0_SRC),presetn_stopped,9,+period_ns=$(G1200_PERIOD_NS)) > $$log 2>&1; \
	if tail -1 $$log | grep -qx 'BENCH FAIL'; then \
	  echo "presetn_stopped fails on release 2.0, as it must:"; grep -m 3 '^ERROR' $$log; \
	else \
	  echo "presetn_stopped did not fail on release 2.0, log $$log"; tail -3 $$log; exit 1; \
	fi

# mutants 6, 13 and 100 of sign-off's draw on the ECO's sources, which
# survive that draw: 6 and 13 caught by the grade's bound assertions, 100 by
# the acknowledge assertion that the ECO's bench binds into the bridge;
# mutant_bench comes from grade1200/grade1200.mk
.PHONY: eco2-mutants
eco2-mutants: eco2-src
	$(call mutant_bench,$(ECO2_SRC),eco2_mutant_6,tests/cases/g1200_mutant_6.patch,dispatch walker,$(ECO2_BENCH_RUNS),+period_ns=$(G1200_PERIOD_NS))
	$(call mutant_bench,$(ECO2_SRC),eco2_mutant_13,tests/cases/g1200_mutant_13.patch,write clock is not in phase,$(ECO2_BENCH_RUNS),+period_ns=$(G1200_PERIOD_NS))
	$(call mutant_bench,$(ECO2_SRC),eco2_mutant_100,tests/cases/eco2_mutant_100.patch,bridge acknowledge toggled,$(ECO2_BENCH_RUNS),+period_ns=$(G1200_PERIOD_NS))

eco2-synth: eco2-src
	$(call synth_in,$(ECO2_SRC),$(ECO2_DIR)/synth)

eco2-equiv: eco2-synth
	$(call equiv_in,$(ECO2_DIR)/synth)

eco2-xcheck: eco2-src
	cd $(ECO2_SRC) && $(SIM) $(SIM_FLAGS) -f tb/bench.f tb/xcheck_tb.sv $(SIM_CELL_FLAGS) --top xcheck_tb \
	  > $(abspath $(ECO2_DIR))/xcheck.log 2>&1 || { tail -20 $(ECO2_DIR)/xcheck.log; exit 1; }
	tail -1 $(ECO2_DIR)/xcheck.log | grep -qx 'XCHECK PASS' || { tail -20 $(ECO2_DIR)/xcheck.log; exit 1; }
	@echo "eco2 xcheck: pass"

# a unit bench on the ECO's sources
eco2-unit-%: eco2-src
	cd $(ECO2_SRC) && $(call sim_unit,$*)

# layout: the patch mapped onto spare cells of the routed 2.1 database
ECO2_BACKEND := $(ECO2_DIR)/backend
ECO2_START   := $(SPARE_BACKEND)/15_spare

export ECO2_START

.PHONY: eco2-layout eco2-checks eco2-check-floorplan eco2-signoff

# The stage's own finish times the layout with the router's extraction;
# the changed paths are then timed again with the parasitics that
# sign-off extracts.
eco2-layout:
	$(MAKE) -f $(TOP_MAKEFILE) spare-layout
	$(MAKE) -f $(TOP_MAKEFILE) $(G1200_LAYOUT_VARIABLES) BACKEND_DIR=$(ECO2_BACKEND) $(ECO2_BACKEND)/16_eco2.odb
	$(MAKE) -f $(TOP_MAKEFILE) eco2-timing

.PHONY: eco2-timing
eco2-timing:
	$(call g1200_rcx,$(ECO2_BACKEND)/16_eco2,$(ECO2_BACKEND)/rcx)
	@set -o pipefail; BACKEND_DIR=$(ECO2_BACKEND) ECO2_SPEF=$(ECO2_BACKEND)/rcx/bongora_rsd.spef \
	  $(G1200_LAYOUT_VARIABLES) BACKEND_DIR=$(ECO2_BACKEND) \
	  $(PNR) -threads $(BACKEND_THREADS) -exit -no_init flow/16_eco2_timing.tcl 2>&1 \
	  | grep -v '^read \|^\[INFO' | tee $(ECO2_BACKEND)/reports/16_eco2.rcx.log

$(ECO2_BACKEND)/16_eco2.odb: FORCE
	$(call backend_run,16_eco2,flow/16_eco2.tcl, \
	  flow/settings.tcl $(FLOW_SETTINGS) flow/10_finish.tcl $(FLOW_SDC_FILES) $(ECO2_START).odb, \
	  $(addprefix $(ECO2_BACKEND)/16_eco2.,$(BACKEND_VIEWS)))

# project checks of the ECO, as for the grade, with the ECO's bench for the
# idle-power workload
ECO2_CHECKS_DIR := $(ECO2_DIR)/checks
ECO2_CHECK_VARIABLES := $(G1200_CHECK_VARIABLES) CHECK_BACKEND=$(ECO2_BACKEND) CHECK_DB=$(ECO2_BACKEND)/16_eco2.odb \
  CHECKS_DIR=$(ECO2_CHECKS_DIR) CHECK_BENCH="$(addprefix $(ECO2_SRC)/,$(sort $(wildcard tb/rsd_tb_*.sv)) tb/bongora_rsd_tb.sv)"

eco2-checks:
	@mkdir -p $(ECO2_CHECKS_DIR)
	@status=0; \
	CHECK_SDC_DIR=$(G1200_SDC_DIR) $(CHECK_MAKE) -f $(TOP_MAKEFILE) -k $(ECO2_CHECK_VARIABLES) $(ECO1_CHECKS) || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) eco2-check-floorplan || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) g1200-check-period G1200_PERIOD_CHECK_DB=$(ECO2_BACKEND)/16_eco2.odb || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) eco2-xcheck || status=1; \
	exit $$status

eco2-check-floorplan:
	CHECK_DB=$(ECO2_BACKEND)/16_eco2.odb CHECK_CHAINS=$(G1200_FLOW)/scan_chains.tsv FLOW_DIR=$(G1200_FLOW) FLOW_SDC=$(G1200_SDC) \
	  FLOW_SETTINGS=$(G1200_SETTINGS) \
	  $(PNR) -threads $(FLOW_THREADS) -exit -no_init scripts/check_floorplan.tcl
	python3 scripts/compare_floorplan.py $(ECO2_BACKEND)/16_eco2.def $(G1200_FLOORPLAN_REFERENCE)

eco2-signoff:
	$(MAKE) -f $(TOP_MAKEFILE) eco2-layout
	@status=0; \
	$(MAKE) -f $(TOP_MAKEFILE) eco2-equiv || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) eco2-checks || status=1; \
	signoff run $(ECO2_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# hand-off views of ECO 2 from its routed database, as for the grade
ECO2_HANDOFF_SIGNOFF ?= $(BUILD)/signoff/bongora_rsd_1200_eco2/report.json
.PHONY: eco2-handoff
eco2-handoff:
	$(MAKE) -f $(TOP_MAKEFILE) eco2-layout
	$(MAKE) -f $(TOP_MAKEFILE) handoff-views HANDOFF_DIR=$(ECO2_DIR)/handoff HANDOFF_DB_DIR=$(ECO2_BACKEND) \
	  HANDOFF_STAGE=16_eco2 HANDOFF_SDC=$(G1200_SDC) HANDOFF_BACKEND= \
	  HANDOFF_SIGNOFF=$(ECO2_HANDOFF_SIGNOFF) FLOW_DIR=$(G1200_FLOW) FLOW_SETTINGS=$(G1200_SETTINGS)
