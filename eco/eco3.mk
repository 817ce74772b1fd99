# ECO 3 (releases 1.3, 2.2 and 3.1): the pclk half of the bridge takes the
# core domain's reset from the core reset synchronizer instead of rst_n.
# One RTL patch serves two source lines, ECO 1's (the function of 1.2) and
# ECO 2's (that of 2.1 and 3.0), each with a bench patch of its own. The
# metal-only stage on the three routed layouts follows below. ECO1_*,
# G1200_*, ECO2_* and PORTRAIT_* come from the makefiles included ahead of
# this file.
ECO3_DIR        := $(BUILD)/eco3
ECO3_SRC        := $(ECO3_DIR)/src
ECO3_1X_SRC     := $(ECO3_DIR)/src_1x
ECO3_PATCHES    := eco/eco3_rtl.patch eco/eco3_tb.patch
ECO3_1X_PATCHES := eco/eco3_rtl.patch eco/eco3_1x_tb.patch

ECO3_BENCH_RUNS    := $(ECO2_BENCH_RUNS)
ECO3_1X_BENCH_RUNS := $(ECO1_BENCH_RUNS)

.PHONY: eco3-src eco3-1x-src eco3-bench eco3-1x-bench eco3-synth eco3-1x-synth eco3-equiv eco3-1x-equiv
.PHONY: eco3-xcheck eco3-1x-xcheck eco3-bench-release-3-0 eco3-1x-bench-release-1-2 eco3-mutants

# eco3_copy FROM, TO, PATCHES
define eco3_copy
rm -rf $(2)
mkdir -p $(ECO3_DIR)
cp -r $(1) $(2)
@for patch in $(3); do \
  echo "applying $$patch"; \
  patch -p1 -s -d $(2) --no-backup-if-mismatch < $$patch || exit 1; \
done
endef

eco3-src: eco2-src
	$(call eco3_copy,$(ECO2_SRC),$(ECO3_SRC),$(ECO3_PATCHES))

eco3-1x-src: eco1-src
	$(call eco3_copy,$(ECO1_SRC),$(ECO3_1X_SRC),$(ECO3_1X_PATCHES))

# eco3_bench SOURCES, LOG FOLDER, RUNS, PLUSARGS
define eco3_bench
@mkdir -p $(2)
@for run in $(3); do \
  log=$(2)/bench_$${run%%:*}.log; \
  $(call sim_bench_in,$(1),$${run%%:*},$${run##*:},$(4)) > $$log 2>&1; \
  tail -1 $$log | grep -qx 'BENCH PASS' \
    && echo "$${run%%:*}: pass" || { echo "$${run%%:*}: FAIL, log $$log"; exit 1; }; \
done
endef

eco3-bench: eco3-src
	$(call eco3_bench,$(ECO3_SRC),$(ECO3_DIR)/bench,$(ECO3_BENCH_RUNS),+period_ns=$(G1200_PERIOD_NS))

eco3-1x-bench: eco3-1x-src
	$(call eco3_bench,$(ECO3_1X_SRC),$(ECO3_DIR)/bench_1x,$(ECO3_1X_BENCH_RUNS))

# eco3_bench_unmended FROM, TO, BENCH PATCH, PLUSARGS: the ECO's bench on the
# RTL without the ECO, where the switch-over run must fail
define eco3_bench_unmended
rm -rf $(2)
mkdir -p $(ECO3_DIR)/bench_unmended
cp -r $(1) $(2)
patch -p1 -s -d $(2) --no-backup-if-mismatch < $(3)
@log=$(ECO3_DIR)/bench_unmended/$(notdir $(2)).log; \
$(call sim_bench_in,$(2),switchover,5,$(4)) > $$log 2>&1; \
if tail -1 $$log | grep -qx 'BENCH FAIL'; then \
  echo "switchover fails without the ECO, as it must:"; grep -m 3 '^ERROR' $$log; \
else \
  echo "switchover did not fail without the ECO, log $$log"; tail -3 $$log; exit 1; \
fi
endef

eco3-bench-release-3-0: eco2-src
	$(call eco3_bench_unmended,$(ECO2_SRC),$(ECO3_DIR)/src_release_3_0,eco/eco3_tb.patch,+period_ns=$(G1200_PERIOD_NS))

eco3-1x-bench-release-1-2: eco1-src
	$(call eco3_bench_unmended,$(ECO1_SRC),$(ECO3_DIR)/src_release_1_2,eco/eco3_1x_tb.patch)

# the mutants that survive sign-off's draw on ECO 2's sources, on this copy
eco3-mutants: eco3-src
	$(call mutant_bench,$(ECO3_SRC),eco3_mutant_6,tests/cases/g1200_mutant_6.patch,dispatch walker,$(ECO3_BENCH_RUNS),+period_ns=$(G1200_PERIOD_NS))
	$(call mutant_bench,$(ECO3_SRC),eco3_mutant_13,tests/cases/g1200_mutant_13.patch,write clock is not in phase,$(ECO3_BENCH_RUNS),+period_ns=$(G1200_PERIOD_NS))
	$(call mutant_bench,$(ECO3_SRC),eco3_mutant_100,tests/cases/eco2_mutant_100.patch,bridge acknowledge toggled,$(ECO3_BENCH_RUNS),+period_ns=$(G1200_PERIOD_NS))

eco3-synth: eco3-src
	$(call synth_in,$(ECO3_SRC),$(ECO3_DIR)/synth)

eco3-1x-synth: eco3-1x-src
	$(call synth_in,$(ECO3_1X_SRC),$(ECO3_DIR)/synth_1x)

eco3-equiv: eco3-synth
	$(call equiv_in,$(ECO3_DIR)/synth)

eco3-1x-equiv: eco3-1x-synth
	$(call equiv_in,$(ECO3_DIR)/synth_1x)

# eco3_xcheck SOURCES, LOG
define eco3_xcheck
cd $(1) && $(SIM) $(SIM_FLAGS) -f tb/bench.f tb/xcheck_tb.sv $(SIM_CELL_FLAGS) --top xcheck_tb \
  > $(abspath $(2)) 2>&1 || { tail -20 $(2); exit 1; }
tail -1 $(2) | grep -qx 'XCHECK PASS' || { tail -20 $(2); exit 1; }
@echo "xcheck: pass"
endef

eco3-xcheck: eco3-src
	$(call eco3_xcheck,$(ECO3_SRC),$(ECO3_DIR)/xcheck.log)

eco3-1x-xcheck: eco3-1x-src
	$(call eco3_xcheck,$(ECO3_1X_SRC),$(ECO3_DIR)/xcheck_1x.log)

# layout: the rewiring on the routed databases of 1.2, 2.1 and 3.0, each in
# a make of its own with its release's folders and ECO 3's constraints
ECO3_1X_SDC     := constraints/eco3/eco1/bongora_rsd_full.sdc
ECO3_SDC        := constraints/eco3/g1200/bongora_rsd_full.sdc
ECO3_SDC_FILES  := $(wildcard constraints/*.sdc constraints/*/*.sdc constraints/eco3/*/*.sdc)
ECO3_1_3        := $(ECO3_DIR)/release_1_3
ECO3_2_2        := $(ECO3_DIR)/release_2_2
ECO3_3_1        := $(ECO3_DIR)/release_3_1
ECO3_START      ?=

export ECO3_START

.PHONY: eco3-layout eco3-layout-1-3 eco3-layout-2-2 eco3-layout-3-1

eco3-layout: eco3-layout-1-3 eco3-layout-2-2 eco3-layout-3-1

eco3-layout-1-3:
	$(MAKE) -f $(TOP_MAKEFILE) power1-layout
	$(MAKE) -f $(TOP_MAKEFILE) BACKEND_DIR=$(ECO3_1_3) FLOW_SDC=$(ECO3_1X_SDC) \
	  ECO3_START=$(POWER1_BACKEND)/14_power1 $(ECO3_1_3)/17_eco3.odb

eco3-layout-2-2:
	$(MAKE) -f $(TOP_MAKEFILE) eco2-layout
	$(MAKE) -f $(TOP_MAKEFILE) $(G1200_LAYOUT_VARIABLES) BACKEND_DIR=$(ECO3_2_2) FLOW_SDC=$(ECO3_SDC) \
	  ECO3_START=$(ECO2_BACKEND)/16_eco2 $(ECO3_2_2)/17_eco3.odb

eco3-layout-3-1:
	$(MAKE) -f $(TOP_MAKEFILE) portrait-layout
	$(MAKE) -f $(TOP_MAKEFILE) $(PORTRAIT_LAYOUT_VARIABLES) BACKEND_DIR=$(ECO3_3_1) FLOW_SDC=$(ECO3_SDC) \
	  ECO3_START=$(PORTRAIT_POWER)/14_power1 $(ECO3_3_1)/17_eco3.odb

$(ECO3_DIR)/%/17_eco3.odb: FORCE
	@test -n "$(ECO3_START)" || { echo "17_eco3: ECO3_START is empty"; exit 1; }
	$(call backend_run,17_eco3,flow/17_eco3.tcl, \
	  flow/settings.tcl $(FLOW_SETTINGS) flow/10_finish.tcl $(ECO3_SDC_FILES) $(ECO3_START).odb, \
	  $(addprefix $(BACKEND_DIR)/17_eco3.,$(BACKEND_VIEWS)))

# project checks of each release, as for the layout that it starts from,
# with ECO 3's constraints and its bench for the idle-power workload
ECO3_1X_BENCH := $(addprefix $(ECO3_1X_SRC)/,$(sort $(wildcard tb/rsd_tb_*.sv)) tb/bongora_rsd_tb.sv)
ECO3_BENCH    := $(addprefix $(ECO3_SRC)/,$(sort $(wildcard tb/rsd_tb_*.sv)) tb/bongora_rsd_tb.sv)

ECO3_1_3_CHECK_VARIABLES := CHECK_BACKEND=$(ECO3_1_3) CHECK_DB=$(ECO3_1_3)/17_eco3.odb \
  CHECKS_DIR=$(ECO3_1_3)/checks FLOW_SDC=$(ECO3_1X_SDC) CHECK_BENCH="$(ECO3_1X_BENCH)"
ECO3_2_2_CHECK_VARIABLES := $(G1200_CHECK_VARIABLES) CHECK_BACKEND=$(ECO3_2_2) CHECK_DB=$(ECO3_2_2)/17_eco3.odb \
  CHECKS_DIR=$(ECO3_2_2)/checks FLOW_SDC=$(ECO3_SDC) CHECK_BENCH="$(ECO3_BENCH)"
ECO3_3_1_CHECK_VARIABLES := $(PORTRAIT_CHECK_VARIABLES) CHECK_BACKEND=$(ECO3_3_1) CHECK_DB=$(ECO3_3_1)/17_eco3.odb \
  CHECKS_DIR=$(ECO3_3_1)/checks FLOW_SDC=$(ECO3_SDC) CHECK_BENCH="$(ECO3_BENCH)"

.PHONY: eco3-checks eco3-checks-1-3 eco3-checks-2-2 eco3-checks-3-1

eco3-checks: eco3-checks-1-3 eco3-checks-2-2 eco3-checks-3-1

eco3-checks-1-3:
	@mkdir -p $(ECO3_1_3)/checks
	@status=0; \
	CHECK_SDC_DIR=constraints/eco3/eco1 $(CHECK_MAKE) -f $(TOP_MAKEFILE) -k $(ECO3_1_3_CHECK_VARIABLES) $(ECO1_CHECKS) || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) eco3-check-floorplan-1-3 || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) eco3-1x-xcheck || status=1; \
	exit $$status

eco3-checks-2-2:
	@mkdir -p $(ECO3_2_2)/checks
	@status=0; \
	CHECK_SDC_DIR=constraints/eco3/g1200 $(CHECK_MAKE) -f $(TOP_MAKEFILE) -k $(ECO3_2_2_CHECK_VARIABLES) $(ECO1_CHECKS) || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) eco3-check-floorplan-2-2 || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) g1200-check-period G1200_PERIOD_CHECK_DB=$(ECO3_2_2)/17_eco3.odb || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) eco3-xcheck || status=1; \
	exit $$status

eco3-checks-3-1:
	@mkdir -p $(ECO3_3_1)/checks
	@status=0; \
	CHECK_SDC_DIR=constraints/eco3/g1200 $(CHECK_MAKE) -f $(TOP_MAKEFILE) -k $(ECO3_3_1_CHECK_VARIABLES) $(ECO1_CHECKS) || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) portrait-check-floorplan PORTRAIT_CHECK_DB=$(ECO3_3_1)/17_eco3.odb || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) g1200-check-period G1200_PERIOD_CHECK_DB=$(ECO3_3_1)/17_eco3.odb || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) eco3-xcheck || status=1; \
	exit $$status

# floorplan checks as for 1.2 and 2.1; 3.1's is the portrait check above
.PHONY: eco3-check-floorplan-1-3 eco3-check-floorplan-2-2
eco3-check-floorplan-1-3:
	CHECK_DB=$(ECO3_1_3)/17_eco3.odb FLOW_SDC=$(ECO3_1X_SDC) \
	  $(PNR) -threads $(FLOW_THREADS) -exit -no_init scripts/check_floorplan.tcl

eco3-check-floorplan-2-2:
	CHECK_DB=$(ECO3_2_2)/17_eco3.odb CHECK_CHAINS=$(G1200_FLOW)/scan_chains.tsv FLOW_DIR=$(G1200_FLOW) FLOW_SDC=$(ECO3_SDC) \
	  FLOW_SETTINGS=$(G1200_SETTINGS) \
	  $(PNR) -threads $(FLOW_THREADS) -exit -no_init scripts/check_floorplan.tcl
	python3 scripts/compare_floorplan.py $(ECO3_2_2)/17_eco3.def $(G1200_FLOORPLAN_REFERENCE)

# sign-off of each release: its layout, the proof of ECO 3's synthesis of its
# source line, the project checks and the sign-off command
ECO3_1_3_CONFIG := signoff/bongora_rsd_eco3.toml
ECO3_2_2_CONFIG := signoff/bongora_rsd_1200_eco3.toml
ECO3_3_1_CONFIG := signoff/bongora_rsd_1200_portrait_eco3.toml

.PHONY: eco3-signoff eco3-signoff-1-3 eco3-signoff-2-2 eco3-signoff-3-1

# From a clean checkout the layouts start from release 1.0's synthesis and
# placement, as in make signoff.
eco3-signoff:
	$(MAKE) -f $(TOP_MAKEFILE) tool-versions
	$(MAKE) -f $(TOP_MAKEFILE) $(SIGNOFF_SYNTH)
	$(MAKE) -f $(TOP_MAKEFILE) flow
	@status=0; \
	$(CHECK_MAKE) -f $(TOP_MAKEFILE) eco3-signoff-1-3 || status=1; \
	$(CHECK_MAKE) -f $(TOP_MAKEFILE) eco3-signoff-2-2 || status=1; \
	$(CHECK_MAKE) -f $(TOP_MAKEFILE) eco3-signoff-3-1 || status=1; \
	exit $$status

eco3-signoff-1-3:
	$(MAKE) -f $(TOP_MAKEFILE) eco3-layout-1-3
	@status=0; \
	$(MAKE) -f $(TOP_MAKEFILE) eco3-1x-equiv || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) eco3-checks-1-3 || status=1; \
	signoff run $(ECO3_1_3_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

eco3-signoff-2-2:
	$(MAKE) -f $(TOP_MAKEFILE) eco3-layout-2-2
	@status=0; \
	$(MAKE) -f $(TOP_MAKEFILE) eco3-equiv || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) eco3-checks-2-2 || status=1; \
	signoff run $(ECO3_2_2_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

eco3-signoff-3-1:
	$(MAKE) -f $(TOP_MAKEFILE) eco3-layout-3-1
	@status=0; \
	$(MAKE) -f $(TOP_MAKEFILE) eco3-equiv || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) eco3-checks-3-1 || status=1; \
	signoff run $(ECO3_3_1_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# hand-off views of each release from its routed database
.PHONY: eco3-handoff eco3-handoff-1-3 eco3-handoff-2-2 eco3-handoff-3-1

eco3-handoff: eco3-handoff-1-3 eco3-handoff-2-2 eco3-handoff-3-1

eco3-handoff-1-3:
	$(MAKE) -f $(TOP_MAKEFILE) eco3-layout-1-3
	$(MAKE) -f $(TOP_MAKEFILE) handoff-views HANDOFF_DIR=$(ECO3_1_3)/handoff HANDOFF_DB_DIR=$(ECO3_1_3) \
	  HANDOFF_STAGE=17_eco3 HANDOFF_SDC=$(ECO3_1X_SDC) HANDOFF_BACKEND= \
	  HANDOFF_SIGNOFF=$(BUILD)/signoff/bongora_rsd_eco3/report.json

eco3-handoff-2-2:
	$(MAKE) -f $(TOP_MAKEFILE) eco3-layout-2-2
	$(MAKE) -f $(TOP_MAKEFILE) handoff-views HANDOFF_DIR=$(ECO3_2_2)/handoff HANDOFF_DB_DIR=$(ECO3_2_2) \
	  HANDOFF_STAGE=17_eco3 HANDOFF_SDC=$(ECO3_SDC) HANDOFF_BACKEND= \
	  HANDOFF_SIGNOFF=$(BUILD)/signoff/bongora_rsd_1200_eco3/report.json FLOW_DIR=$(G1200_FLOW) FLOW_SETTINGS=$(G1200_SETTINGS)

eco3-handoff-3-1:
	$(MAKE) -f $(TOP_MAKEFILE) eco3-layout-3-1
	$(MAKE) -f $(TOP_MAKEFILE) handoff-views HANDOFF_DIR=$(ECO3_3_1)/handoff HANDOFF_DB_DIR=$(ECO3_3_1) \
	  HANDOFF_STAGE=17_eco3 HANDOFF_SDC=$(ECO3_SDC) HANDOFF_BACKEND= \
	  HANDOFF_SIGNOFF=$(BUILD)/signoff/bongora_rsd_1200_portrait_eco3/report.json FLOW_DIR=$(PORTRAIT_FLOW) FLOW_SETTINGS=$(PORTRAIT_SETTINGS)

# worst slack into and out of the RAMs against the design's, by mode and
# corner, with the parasitics of each release's sign-off run
.PHONY: eco3-ram-slack
eco3-ram-slack:
	$(MAKE) -f $(TOP_MAKEFILE) ram-slack-signoff $(ECO3_1_3_CHECK_VARIABLES) \
	  RAM_SLACK_SIGNOFF=$(BUILD)/signoff/bongora_rsd_eco3 RAM_SLACK_OUT=$(ECO3_DIR)/ram_slack_1_3
	$(MAKE) -f $(TOP_MAKEFILE) ram-slack-signoff $(ECO3_2_2_CHECK_VARIABLES) \
	  RAM_SLACK_SIGNOFF=$(BUILD)/signoff/bongora_rsd_1200_eco3 RAM_SLACK_OUT=$(ECO3_DIR)/ram_slack_2_2
	$(MAKE) -f $(TOP_MAKEFILE) ram-slack-signoff $(ECO3_3_1_CHECK_VARIABLES) \
	  RAM_SLACK_SIGNOFF=$(BUILD)/signoff/bongora_rsd_1200_portrait_eco3 RAM_SLACK_OUT=$(ECO3_DIR)/ram_slack_3_1
