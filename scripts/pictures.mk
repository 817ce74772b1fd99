FLOORPLAN_DB  ?= $(BUILD)/backend/11_eco.def
FLOORPLAN_RUN ?=
FLOORPLAN_LEFS = $(shell echo 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lefs]' | FLOW_DIR=$(FLOW_DIR) tclsh)

.PHONY: floorplan-picture
floorplan-picture:
	$(or $(PYTHON_EXE),python3) scripts/floorplan_picture.py $(FLOORPLAN_DB) doc/figures/floorplan.png \
	  $(addprefix --lef ,$(FLOORPLAN_LEFS)) $(if $(FLOORPLAN_RUN),--run $(FLOORPLAN_RUN))
