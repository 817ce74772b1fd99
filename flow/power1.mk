# Release 1.2: power recovery on the routed database of ECO 1. Cells change
# threshold voltage where the slack allows; nothing moves and no wire
# changes. ECO1_* come from eco/eco1.mk, which is included ahead of this file.
POWER1_DIR      := $(BUILD)/power1
POWER1_BACKEND  := $(POWER1_DIR)/backend
POWER1_START    := $(ECO1_BACKEND)/13_eco1
POWER1_SPEF     := $(POWER1_BACKEND)/rcx/bongora_rsd.spef
POWER1_PAIRS    := $(POWER1_BACKEND)/vt_pairs.tsv
POWER1_LEAKAGE  := $(POWER1_BACKEND)/leakage_TT.tsv
POWER1_LEAKAGE_SS := $(POWER1_BACKEND)/leakage_SS.tsv
POWER1_CONFIG   := signoff/bongora_rsd_power1.toml
POWER1_LEF_DIR  := $(FLOW_HOME)/platforms/asap7/lef
POWER1_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER1_VT_LEFS  := $(addprefix $(POWER1_LEF_DIR)/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef)
# the cell libraries of one corner, every threshold voltage
power1_libs = $(sort $(wildcard $(foreach group,AO OA SIMPLE INVBUF SEQ,$(foreach vt,RVT LVT SLVT, \
  $(POWER1_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_*))))

export POWER1_START POWER1_SPEF POWER1_PAIRS POWER1_LEAKAGE

.PHONY: power1 power1-inputs power1-layout power1-analysis power1-power power1-picture power1-checks power1-check-floorplan power1-signoff

power1: power1-layout

# Twins alike in the LEFs, each cell's leakage at TT and SS, and the ECO 1
# database extracted as sign-off extracts it (the hand-off's parasitics view).
power1-inputs:
	@mkdir -p $(POWER1_BACKEND)/rcx
	python3 scripts/check_vt_pairs.py --lef $(POWER1_VT_LEFS) --out $(POWER1_PAIRS)
	python3 scripts/cell_leakage.py --out $(POWER1_LEAKAGE) $(call power1_libs,TT)
	python3 scripts/cell_leakage.py --out $(POWER1_LEAKAGE_SS) $(call power1_libs,SS)
	@hash=$$(cat $(POWER1_START).def flow/12_handoff.tcl flow/settings.tcl | sha256sum | cut -d' ' -f1); \
	if [ -f $(POWER1_SPEF) ] && [ "$$(cat $(POWER1_BACKEND)/rcx/hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "power1 parasitics: inputs unchanged"; \
	else \
	  rm -f $(POWER1_BACKEND)/rcx/hash $(POWER1_SPEF); \
	  echo "power1 parasitics: running"; \
	  FLOW_DIR=$(FLOW_DIR) BACKEND_DIR=$(ECO1_BACKEND) HANDOFF_STAGE=13_eco1 HANDOFF_DIR=$(POWER1_BACKEND)/rcx \
	    HANDOFF_VIEW=parasitics FLOW_SDC=$(ECO1_SDC) \
	    openroad -threads $(BACKEND_THREADS) -exit -no_init flow/12_handoff.tcl > $(POWER1_BACKEND)/rcx/extract.log 2>&1 \
	    || { tail -20 $(POWER1_BACKEND)/rcx/extract.log; exit 1; }; \
	  test -s $(POWER1_SPEF) || { echo "power1 parasitics: no SPEF"; exit 1; }; \
	  echo $$hash > $(POWER1_BACKEND)/rcx/hash; \
	fi

# ECO 1 first, then the recovery stage in a make of its own with its folder
power1-layout:
	$(MAKE) -f $(TOP_MAKEFILE) eco1-layout
	$(MAKE) -f $(TOP_MAKEFILE) power1-inputs
	$(MAKE) -f $(TOP_MAKEFILE) BACKEND_DIR=$(POWER1_BACKEND) FLOW_SDC=$(ECO1_SDC) $(POWER1_BACKEND)/14_power1.odb

$(POWER1_BACKEND)/14_power1.odb: FORCE
	$(call backend_run,14_power1,flow/14_power1.tcl, \
	  flow/settings.tcl $(FLOW_SETTINGS) flow/10_finish.tcl scripts/clock_cells.tcl $(wildcard constraints/*.sdc) $(FLOW_SDC_FILES) \
	  $(POWER1_START).odb $(POWER1_SPEF) $(POWER1_PAIRS) $(POWER1_LEAKAGE), \
	  $(addprefix $(POWER1_BACKEND)/14_power1.,$(BACKEND_VIEWS)))

# Where the LVT and SLVT cells came from, stage by stage, and the setup
# slack on which they sit in each mode at SS, before and after the recovery,
# each database extracted as sign-off extracts it.
POWER1_STAGES := $(addprefix $(FLOW_DIR)/,1_floorplan 4_global_place 6_detail_place) \
  $(addprefix $(BACKEND_DIR)/,7_clock_tree 8_global_route 9_detail_route 10_finish 11_eco) \
  $(ECO1_BACKEND)/13_eco1 $(POWER1_BACKEND)/14_power1
POWER1_ANALYSIS := $(POWER1_DIR)/analysis

power1-analysis:
	@mkdir -p $(POWER1_ANALYSIS)
	@for stage in $(POWER1_STAGES); do \
	  CELL_DB=$$stage.odb CELL_OUT=$(POWER1_ANALYSIS)/$$(basename $$stage).cells.tsv \
	    $(PNR) -threads 1 -exit -no_init scripts/cell_masters.tcl || exit 1; \
	done
	set -o pipefail; python3 scripts/vt_origins.py $(foreach stage,$(POWER1_STAGES),$(notdir $(stage))=$(POWER1_ANALYSIS)/$(notdir $(stage)).cells.tsv) \
	  | tee $(POWER1_ANALYSIS)/vt_origins.txt
	@for db in $(POWER1_START) $(POWER1_BACKEND)/14_power1; do \
	  rcx=$(POWER1_ANALYSIS)/rcx_$$(basename $$db); mkdir -p $$rcx; \
	  FLOW_DIR=$(FLOW_DIR) BACKEND_DIR=$$(dirname $$db) HANDOFF_STAGE=$$(basename $$db) HANDOFF_DIR=$$rcx \
	    HANDOFF_VIEW=parasitics FLOW_SDC=$(ECO1_SDC) \
	    openroad -threads $(BACKEND_THREADS) -exit -no_init flow/12_handoff.tcl > $$rcx/extract.log 2>&1 \
	    || { tail -20 $$rcx/extract.log; exit 1; }; \
	  for mode in full low shift; do \
	    CHECK_DB=$$db.odb CHECK_SPEF=$$rcx/bongora_rsd.spef CHECK_SDC_DIR=constraints/eco1 SLACK_MODE=$$mode SLACK_CORNER=SS \
	      SLACK_OUT=$(POWER1_ANALYSIS)/$$(basename $$db).slack_$$mode.tsv FLOW_DIR=$(FLOW_DIR) \
	      $(PNR) -threads $(BACKEND_THREADS) -exit -no_init scripts/vt_slack.tcl \
	      > $(POWER1_ANALYSIS)/$$(basename $$db).slack_$$mode.log 2>&1 \
	      || { tail -5 $(POWER1_ANALYSIS)/$$(basename $$db).slack_$$mode.log; exit 1; }; \
	  done; \
	  set -o pipefail; python3 scripts/vt_slack_table.py --leakage $(POWER1_LEAKAGE) \
	    $(foreach mode,full low shift,$(mode)=$(POWER1_ANALYSIS)/$$(basename $$db).slack_$(mode).tsv) \
	    | tee $(POWER1_ANALYSIS)/$$(basename $$db).slack.txt || exit 1; \
	done

# Power by group and leakage by threshold voltage and unit, at TT and SS,
# before and after the recovery: the idle power check's analysis, with the
# activity of its workload run on the recovered netlist (whose simulation
# models are RVT alone, so the activity is that of ECO 1 too).
POWER1_VCD     := $(POWER1_DIR)/checks/power/workload.vcd
POWER1_VCD_LOG := $(POWER1_DIR)/checks/power/workload.log

power1-power:
	@test -f $(POWER1_VCD) || { echo "power1-power: no $(POWER1_VCD); make power1-checks first"; exit 1; }
	@mkdir -p $(POWER1_ANALYSIS)
	@for db in $(POWER1_START) $(POWER1_BACKEND)/14_power1; do \
	  name=$$(basename $$db); \
	  CELL_DB=$$db.odb CELL_OUT=$(POWER1_ANALYSIS)/$$name.cells.tsv \
	    $(PNR) -threads 1 -exit -no_init scripts/cell_masters.tcl || exit 1; \
	  for corner in TT SS; do \
	    FLOW_DIR=$(FLOW_DIR) CHECK_SPEF=$$db.spef CHECK_SDC_DIR=constraints/eco1 python3 scripts/check_idle_power.py \
	      --tool "$(PNR)" --threads $(BACKEND_THREADS) --database $$db.odb --log $(POWER1_VCD_LOG) --vcd $(POWER1_VCD) \
	      --scope workload_dump/bench/dut --corner $$corner --instances --out $(POWER1_ANALYSIS)/power_$${name}_$$corner \
	      || exit 1; \
	  done; \
	  set -o pipefail; python3 scripts/power_breakdown.py --cells $(POWER1_ANALYSIS)/$$name.cells.tsv \
	    TT=$(POWER1_ANALYSIS)/power_$${name}_TT SS=$(POWER1_ANALYSIS)/power_$${name}_SS \
	    | tee $(POWER1_ANALYSIS)/$$name.power.txt || exit 1; \
	done

# project checks and sign-off of the recovery, as for ECO 1
POWER1_CHECK_VARIABLES := CHECK_BACKEND=$(POWER1_BACKEND) CHECK_DB=$(POWER1_BACKEND)/14_power1.odb \
  CHECKS_DIR=$(POWER1_DIR)/checks FLOW_SDC=$(ECO1_SDC)

power1-checks:
	@mkdir -p $(POWER1_DIR)/checks
	@status=0; \
	CHECK_SDC_DIR=constraints/eco1 $(CHECK_MAKE) -f $(TOP_MAKEFILE) -k $(POWER1_CHECK_VARIABLES) $(ECO1_CHECKS) || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) power1-check-floorplan || status=1; \
	exit $$status

power1-check-floorplan:
	CHECK_DB=$(POWER1_BACKEND)/14_power1.odb FLOW_SDC=$(ECO1_SDC) \
	  $(PNR) -threads $(FLOW_THREADS) -exit -no_init scripts/check_floorplan.tcl

power1-signoff:
	$(MAKE) -f $(TOP_MAKEFILE) power1-layout
	@status=0; \
	$(MAKE) -f $(TOP_MAKEFILE) eco1-equiv || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) power1-checks || status=1; \
	signoff run $(POWER1_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# README picture: threshold-voltage map of ECO 1 (left) and the recovered
# layout (right)
power1-picture:
	python3 scripts/vt_map_picture.py $(POWER1_START).def $(POWER1_BACKEND)/14_power1.def \
	  --out doc/figures/vt_map.png --lef $(POWER1_VT_LEFS) $(POWER1_LEF_DIR)/fakeregfile_128x64.lef
