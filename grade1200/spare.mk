# Release 2.1, first part: speed grade 1200 with spare cells, placed into the
# free sites of the grade's routed layout (release 2.0), whose cells keep
# their places. G1200_* come from grade1200/grade1200.mk, included ahead of
# this file.
SPARE_DIR     := $(BUILD)/spare
SPARE_BACKEND := $(SPARE_DIR)/backend
SPARE_START   := $(G1200_POWER)/14_power1
SPARE_CONFIG  := signoff/bongora_rsd_1200_spare.toml

export SPARE_START

.PHONY: spare-layout

spare-layout:
	$(MAKE) -f $(TOP_MAKEFILE) g1200-layout
	$(MAKE) -f $(TOP_MAKEFILE) $(G1200_LAYOUT_VARIABLES) BACKEND_DIR=$(SPARE_BACKEND) $(SPARE_BACKEND)/15_spare.odb

$(SPARE_BACKEND)/15_spare.odb: FORCE
	$(call backend_run,15_spare,flow/15_spare.tcl, \
	  flow/settings.tcl $(FLOW_SETTINGS) flow/spare_cells.tcl flow/10_finish.tcl $(FLOW_SDC_FILES) $(SPARE_START).odb, \
	  $(addprefix $(SPARE_BACKEND)/15_spare.,$(BACKEND_VIEWS)))

# project checks of the grade with spare cells, as for the grade
SPARE_CHECKS_DIR := $(SPARE_DIR)/checks
SPARE_CHECK_VARIABLES := $(G1200_CHECK_VARIABLES) CHECK_BACKEND=$(SPARE_BACKEND) CHECK_DB=$(SPARE_BACKEND)/15_spare.odb \
  CHECKS_DIR=$(SPARE_CHECKS_DIR)

.PHONY: spare-checks spare-check-floorplan spare-signoff spare-pictures

spare-checks:
	@mkdir -p $(SPARE_CHECKS_DIR)
	@status=0; \
	CHECK_SDC_DIR=$(G1200_SDC_DIR) $(CHECK_MAKE) -f $(TOP_MAKEFILE) -k $(SPARE_CHECK_VARIABLES) $(ECO1_CHECKS) || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) spare-check-floorplan || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) g1200-check-period G1200_PERIOD_CHECK_DB=$(SPARE_BACKEND)/15_spare.odb || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) g1200-xcheck || status=1; \
	exit $$status

spare-check-floorplan:
	CHECK_DB=$(SPARE_BACKEND)/15_spare.odb CHECK_CHAINS=$(G1200_FLOW)/scan_chains.tsv FLOW_DIR=$(G1200_FLOW) FLOW_SDC=$(G1200_SDC) \
	  FLOW_SETTINGS=$(G1200_SETTINGS) \
	  $(PNR) -threads $(FLOW_THREADS) -exit -no_init scripts/check_floorplan.tcl
	python3 scripts/compare_floorplan.py $(SPARE_BACKEND)/15_spare.def $(G1200_FLOORPLAN_REFERENCE)

# The synthesized netlist is the grade's, whose proof g1200-signoff runs.
spare-signoff:
	$(MAKE) -f $(TOP_MAKEFILE) spare-layout
	@status=0; \
	$(MAKE) -f $(TOP_MAKEFILE) spare-checks || status=1; \
	signoff run $(SPARE_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# floorplan picture of the grade with its spare clusters framed
SPARE_PICTURE_RUN ?=
spare-pictures:
	$(or $(PYTHON_EXE),python3) scripts/floorplan_picture.py $(SPARE_BACKEND)/15_spare.def doc/figures/spare_floorplan.png \
	  $(addprefix --lef ,$(FLOORPLAN_LEFS)) $(if $(SPARE_PICTURE_RUN),--run $(SPARE_PICTURE_RUN))
