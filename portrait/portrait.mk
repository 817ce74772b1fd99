# Portrait derivative (release 3.0): release 2.1's function, the synthesized
# netlist of ECO 2's sources, laid out again in a 2:3 outline with the long
# side south to north. G1200_*, ECO1_* and ECO2_* come from the makefiles
# included ahead of this file.
PORTRAIT_DIR      := $(BUILD)/portrait
PORTRAIT_FLOW     := $(PORTRAIT_DIR)/flow
PORTRAIT_BACKEND  := $(PORTRAIT_DIR)/backend
PORTRAIT_POWER    := $(PORTRAIT_DIR)/power
PORTRAIT_SETTINGS := portrait/settings.tcl
PORTRAIT_CONFIG   := signoff/bongora_rsd_1200_portrait.toml
PORTRAIT_NETLIST  := $(ECO2_DIR)/synth/bongora_rsd.v

PORTRAIT_LAYOUT_VARIABLES := FLOW_DIR=$(PORTRAIT_FLOW) BACKEND_DIR=$(PORTRAIT_BACKEND) \
  FLOW_NETLIST=$(PORTRAIT_NETLIST) FLOW_SDC=$(G1200_SDC) FLOW_SETTINGS=$(PORTRAIT_SETTINGS) FLOW_PIN_REFERENCE= \
  FLOW_FLOORPLAN_SCRIPT=flow/1_floorplan_portrait.tcl FLOW_SPARES=flow/6_spares.tcl

.PHONY: portrait-flow portrait-place portrait-finish portrait-eco portrait-layout portrait-recovery-inputs

# placement alone, from the ECO's netlist as it stands
portrait-place:
	$(MAKE) -f $(TOP_MAKEFILE) $(PORTRAIT_LAYOUT_VARIABLES) flow

portrait-flow:
	$(MAKE) -f $(TOP_MAKEFILE) eco2-synth
	$(MAKE) -f $(TOP_MAKEFILE) portrait-place

portrait-finish:
	$(MAKE) -f $(TOP_MAKEFILE) portrait-flow
	$(MAKE) -f $(TOP_MAKEFILE) $(PORTRAIT_LAYOUT_VARIABLES) backend-finish
	$(call g1200_rcx,$(PORTRAIT_BACKEND)/10_finish,$(PORTRAIT_BACKEND)/rcx_10_finish)

portrait-eco: portrait-finish
	$(MAKE) -f $(TOP_MAKEFILE) $(PORTRAIT_LAYOUT_VARIABLES) ECO_SPEF=$(PORTRAIT_BACKEND)/rcx_10_finish/bongora_rsd.spef backend-eco

# threshold-voltage recovery as the last stage, as for the grade
PORTRAIT_RECOVERY_VARIABLES := $(PORTRAIT_LAYOUT_VARIABLES) BACKEND_DIR=$(PORTRAIT_POWER) POWER1_BACKEND=$(PORTRAIT_POWER) \
  POWER1_START=$(PORTRAIT_BACKEND)/11_eco POWER1_SPEF=$(PORTRAIT_POWER)/rcx/bongora_rsd.spef \
  POWER1_PAIRS=$(PORTRAIT_POWER)/vt_pairs.tsv POWER1_LEAKAGE=$(PORTRAIT_POWER)/leakage_TT.tsv

portrait-recovery-inputs:
	@mkdir -p $(PORTRAIT_POWER)
	python3 scripts/check_vt_pairs.py --lef $(POWER1_VT_LEFS) --out $(PORTRAIT_POWER)/vt_pairs.tsv
	python3 scripts/cell_leakage.py --out $(PORTRAIT_POWER)/leakage_TT.tsv $(call power1_libs,TT)
	$(call g1200_rcx,$(PORTRAIT_BACKEND)/11_eco,$(PORTRAIT_POWER)/rcx)

portrait-layout: portrait-eco
	$(MAKE) -f $(TOP_MAKEFILE) portrait-recovery-inputs
	$(MAKE) -f $(TOP_MAKEFILE) $(PORTRAIT_RECOVERY_VARIABLES) $(PORTRAIT_POWER)/14_power1.odb

# worst setup slack by unit at SS in full mode, at placement or, with
# PORTRAIT_SPEF, on a routed database
PORTRAIT_STAGE ?= $(PORTRAIT_FLOW)/6_detail_place
PORTRAIT_SPEF  ?=
.PHONY: portrait-unit-slack
portrait-unit-slack:
	@mkdir -p $(PORTRAIT_DIR)/analysis
	@set -o pipefail; CHECK_DB=$(PORTRAIT_STAGE).odb CHECK_SPEF=$(PORTRAIT_SPEF) CHECK_SDC_DIR=$(G1200_SDC_DIR) \
	  SLACK_OUT_DIR=$(PORTRAIT_DIR)/analysis FLOW_DIR=$(PORTRAIT_FLOW) $(if $(PORTRAIT_SPEF),SLACK_TREE_BUILT=1) \
	  $(PNR) -threads $(BACKEND_THREADS) -exit -no_init scripts/unit_slack.tcl 2>&1 \
	  | grep -v '^read \|^\[INFO' | tee $(PORTRAIT_DIR)/analysis/$(notdir $(PORTRAIT_STAGE)).unit_slack.txt

# floorplan check against the plan of the outline, on any database
PORTRAIT_CHECK_DB ?= $(PORTRAIT_POWER)/14_power1.odb
PORTRAIT_CHECK_CHAINS ?= $(PORTRAIT_FLOW)/scan_chains.tsv
.PHONY: portrait-check-floorplan portrait-check-placed-floorplan
portrait-check-floorplan:
	CHECK_DB=$(PORTRAIT_CHECK_DB) CHECK_CHAINS=$(PORTRAIT_CHECK_CHAINS) FLOW_DIR=$(PORTRAIT_FLOW) \
	  FLOW_SDC=$(G1200_SDC) FLOW_SETTINGS=$(PORTRAIT_SETTINGS) CHECK_PLAN=portrait \
	  $(PNR) -threads $(FLOW_THREADS) -exit -no_init scripts/check_floorplan.tcl

portrait-check-placed-floorplan:
	$(MAKE) -f $(TOP_MAKEFILE) portrait-check-floorplan PORTRAIT_CHECK_DB=$(PORTRAIT_FLOW)/6_detail_place.odb

# The floorplan check must refuse the landscape layout of release 2.1 (its
# placement in CI) and a grid with M5 straps over the ram pins.
PORTRAIT_BAD_GRID := $(PORTRAIT_DIR)/bad_grid
PORTRAIT_LANDSCAPE_DB ?= $(ECO2_BACKEND)/16_eco2.odb
.PHONY: portrait-check-floorplan-refusals
portrait-check-floorplan-refusals:
	@echo "the portrait floorplan check on $(PORTRAIT_LANDSCAPE_DB), which it must refuse:"
	! $(MAKE) -f $(TOP_MAKEFILE) portrait-check-floorplan PORTRAIT_CHECK_DB=$(PORTRAIT_LANDSCAPE_DB) \
	  PORTRAIT_CHECK_CHAINS=$(G1200_FLOW)/scan_chains.tsv > $(PORTRAIT_DIR)/refusal_2_1.log 2>&1
	grep '^FAIL' $(PORTRAIT_DIR)/refusal_2_1.log | head -8
	@mkdir -p $(PORTRAIT_BAD_GRID)
	FLOW_DIR=$(PORTRAIT_FLOW) FLOW_SETTINGS=$(PORTRAIT_SETTINGS) BAD_GRID_OUT=$(PORTRAIT_BAD_GRID)/6_detail_place.odb \
	  $(PNR) -threads $(FLOW_THREADS) -exit -no_init tests/cases/portrait_grid_over_ram_pins.tcl \
	  > $(PORTRAIT_BAD_GRID)/write.log 2>&1 || { tail -20 $(PORTRAIT_BAD_GRID)/write.log; exit 1; }
	@echo "the same check on a grid with M5 straps over the ram pins, which it must refuse:"
	! $(MAKE) -f $(TOP_MAKEFILE) portrait-check-floorplan PORTRAIT_CHECK_DB=$(PORTRAIT_BAD_GRID)/6_detail_place.odb \
	  > $(PORTRAIT_BAD_GRID)/check.log 2>&1
	grep '^FAIL' $(PORTRAIT_BAD_GRID)/check.log | head -8
	@echo "both refused, as they must be"

# the placed netlist proved equal to ECO 2's RTL, as for the grade
PORTRAIT_EQUIV_PLACED := $(PORTRAIT_DIR)/equiv_placed
.PHONY: portrait-equiv-placed
portrait-equiv-placed:
	test -f $(PORTRAIT_FLOW)/6_detail_place.odb
	test -d $(ECO2_DIR)/synth/equiv/in/stages
	rm -rf $(PORTRAIT_EQUIV_PLACED)
	mkdir -p $(PORTRAIT_EQUIV_PLACED)/in
	PLACED_DB=$(PORTRAIT_FLOW)/6_detail_place.odb PLACED_NETLIST=$(PORTRAIT_EQUIV_PLACED)/in/bongora_rsd.v \
	  $(PNR) -threads $(SYNTH_THREADS) -exit -no_init $(EQUIV_PLACED_NETLIST_SCRIPT) > $(PORTRAIT_EQUIV_PLACED)/netlist.log 2>&1 \
	  || { tail -20 $(PORTRAIT_EQUIV_PLACED)/netlist.log; exit 1; }
	cd $(ECO2_SRC) && $(SYNTH) $(EQUIV_PLACED_REFERENCE_SCRIPT) $(abspath $(PORTRAIT_EQUIV_PLACED)) $(NUM_ENGINES) \
	  > $(abspath $(PORTRAIT_EQUIV_PLACED))/reference.log 2>&1 || { tail -20 $(abspath $(PORTRAIT_EQUIV_PLACED))/reference.log; exit 1; }
	cp -r $(ECO2_DIR)/synth/equiv/in/stages $(PORTRAIT_EQUIV_PLACED)/in/
	cd $$(realpath $(PORTRAIT_EQUIV_PLACED)) && $(EQUIV) --config job.yaml

# project checks on the recovered database, as for the grade, with ECO 2's
# bench for the idle-power workload
PORTRAIT_CHECKS_DIR := $(PORTRAIT_DIR)/checks
PORTRAIT_CHECK_VARIABLES := CHECK_BACKEND=$(PORTRAIT_POWER) CHECK_DB=$(PORTRAIT_POWER)/14_power1.odb \
  CHECKS_DIR=$(PORTRAIT_CHECKS_DIR) FLOW_SDC=$(G1200_SDC) FLOW_DIR=$(PORTRAIT_FLOW) FLOW_SETTINGS=$(PORTRAIT_SETTINGS) \
  CHECK_CHAINS=$(PORTRAIT_FLOW)/scan_chains.tsv CHECK_PERIOD=$(G1200_PERIOD_NS) CHECK_MIN_PHASE_PS=$(G1200_MIN_PHASE_PS) \
  CHECK_BENCH="$(addprefix $(ECO2_SRC)/,$(sort $(wildcard tb/rsd_tb_*.sv)) tb/bongora_rsd_tb.sv)"

.PHONY: portrait-checks portrait-signoff
portrait-checks:
	@mkdir -p $(PORTRAIT_CHECKS_DIR)
	@status=0; \
	CHECK_SDC_DIR=$(G1200_SDC_DIR) $(CHECK_MAKE) -f $(TOP_MAKEFILE) -k $(PORTRAIT_CHECK_VARIABLES) $(ECO1_CHECKS) || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) portrait-check-floorplan || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) g1200-check-period G1200_PERIOD_CHECK_DB=$(PORTRAIT_POWER)/14_power1.odb || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) eco2-xcheck || status=1; \
	exit $$status

portrait-signoff:
	$(MAKE) -f $(TOP_MAKEFILE) portrait-layout
	@status=0; \
	$(MAKE) -f $(TOP_MAKEFILE) eco2-equiv || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) portrait-equiv-placed || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) portrait-checks || status=1; \
	signoff run $(PORTRAIT_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# hand-off views of the derivative from its recovered database
PORTRAIT_HANDOFF_SIGNOFF ?= $(BUILD)/signoff/bongora_rsd_1200_portrait/report.json
.PHONY: portrait-handoff
portrait-handoff:
	$(MAKE) -f $(TOP_MAKEFILE) portrait-layout
	$(MAKE) -f $(TOP_MAKEFILE) handoff-views HANDOFF_DIR=$(PORTRAIT_DIR)/handoff HANDOFF_DB_DIR=$(PORTRAIT_POWER) \
	  HANDOFF_STAGE=14_power1 HANDOFF_SDC=$(G1200_SDC) HANDOFF_BACKEND= \
	  HANDOFF_SIGNOFF=$(PORTRAIT_HANDOFF_SIGNOFF) FLOW_DIR=$(PORTRAIT_FLOW) FLOW_SETTINGS=$(PORTRAIT_SETTINGS)

# README pictures of the derivative
PORTRAIT_PICTURE_RUN ?=
.PHONY: portrait-pictures
portrait-pictures:
	@mkdir -p $(PORTRAIT_DIR)/pictures
	FLOW_DIR=$(PORTRAIT_FLOW) FLOW_SETTINGS=$(PORTRAIT_SETTINGS) PICTURE_DEF=$(PORTRAIT_POWER)/14_power1.def \
	  PICTURE_DIR=$(PORTRAIT_DIR)/pictures QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init scripts/doc_pictures.tcl > $(PORTRAIT_DIR)/pictures/pictures.log 2>&1 \
	  || { tail -5 $(PORTRAIT_DIR)/pictures/pictures.log; exit 1; }
	cp $(PORTRAIT_DIR)/pictures/layout.png doc/figures/portrait_layout.png
	cp $(PORTRAIT_DIR)/pictures/congestion.png doc/figures/portrait_congestion.png
	$(or $(PYTHON_EXE),python3) scripts/floorplan_picture.py $(PORTRAIT_POWER)/14_power1.def doc/figures/portrait_floorplan.png \
	  $(addprefix --lef ,$(FLOORPLAN_LEFS)) $(if $(PORTRAIT_PICTURE_RUN),--run $(PORTRAIT_PICTURE_RUN))
