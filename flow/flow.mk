FLOW_DIR     ?= $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/bongora_rsd.v
FLOW_SDC     ?= constraints/bongora_rsd_full.sdc
FLOW_THREADS := 4
OPENROAD     ?= openroad

# a speed grade's settings, read after flow/settings.tcl, and the DEF whose
# pin positions it keeps
FLOW_SETTINGS ?=
FLOW_PIN_REFERENCE ?=

# an outline of its own, and spare cells placed with the logic at detailed
# placement
FLOW_FLOORPLAN_SCRIPT ?= flow/1_floorplan.tcl
FLOW_SPARES ?=

# A mode's SDC sources files beside it, so all of them count as its content.
FLOW_SDC_FILES ?= $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard $(dir $(FLOW_SDC))*.sdc))

.PHONY: flow flow-floorplan flow-power-grid flow-scan-swap flow-global-place \
  flow-scan-stitch flow-detail-place flow-picture check-floorplan FORCE

flow: flow-detail-place flow-picture
flow-floorplan: $(FLOW_DIR)/1_floorplan.odb
flow-power-grid: $(FLOW_DIR)/2_power_grid.odb
flow-scan-swap: $(FLOW_DIR)/3_scan_swap.odb
flow-global-place: $(FLOW_DIR)/4_global_place.odb
flow-scan-stitch: $(FLOW_DIR)/5_scan_stitch.odb
flow-detail-place: $(FLOW_DIR)/6_detail_place.odb
flow-picture: $(FLOW_DIR)/6_detail_place.png

export FLOW_DIR FLOW_NETLIST FLOW_SDC FLOW_SETTINGS FLOW_PIN_REFERENCE FLOW_SPARES

# Timestamps do not survive a fresh checkout, so every stage target runs its
# recipe, which compares a hash of the stage's inputs (the tool's version, the
# stage script, the settings, the previous checkpoint and any other file
# named) with the hash stored beside its own checkpoint, and reruns the tool
# only when they differ. Checkpoints are written byte for byte the same at a
# fixed thread count, so an upstream change that leaves a checkpoint as it
# was stops there.
# flow_run STAGE, TOOL, SCRIPT, INPUT FILES, OUTPUT FILES
define flow_run
@for input in $(3) $(4); do \
  test -f $$input || { echo "$(1): missing input $$input"; exit 1; }; \
done; \
hash=$$({ $(2) -version; cat $(3) $(4); } | sha256sum | cut -d' ' -f1); \
present=1; \
for output in $(5); do test -f $$output || present=0; done; \
if [ $$present = 1 ] && [ "$$(cat $(FLOW_DIR)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
  echo "$(1): inputs unchanged"; \
else \
  rm -f $(FLOW_DIR)/$(1).hash; \
  mkdir -p $(FLOW_DIR)/logs; \
  echo "$(1): running"; \
  start=$$(date +%s); \
  $(2) -threads $(FLOW_THREADS) -exit -no_init $(3) > $(FLOW_DIR)/logs/$(1).log 2>&1 \
    || { tail -40 $(FLOW_DIR)/logs/$(1).log; exit 1; }; \
  for output in $(5); do test -f $$output || { echo "$(1): $$output not written"; exit 1; }; done; \
  echo "$(1): done in $$(( $$(date +%s) - start )) s, log $(FLOW_DIR)/logs/$(1).log"; \
  echo $$hash > $(FLOW_DIR)/$(1).hash; \
fi
endef

$(FLOW_DIR)/1_floorplan.odb: FORCE
	$(call flow_run,1_floorplan,$(PNR),$(FLOW_FLOORPLAN_SCRIPT), \
	  flow/settings.tcl flow/pin_lists.tcl $(FLOW_SETTINGS) $(FLOW_PIN_REFERENCE) $(FLOW_NETLIST),$@)

$(FLOW_DIR)/2_power_grid.odb: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call flow_run,2_power_grid,$(PNR),flow/2_power_grid.tcl, \
	  flow/settings.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/1_floorplan.odb,$@)

$(FLOW_DIR)/3_scan_swap.odb: $(FLOW_DIR)/2_power_grid.odb FORCE
	$(call flow_run,3_scan_swap,$(PNR),flow/3_scan_swap.tcl, \
	  flow/settings.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/2_power_grid.odb,$@)

$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/3_scan_swap.odb FORCE
	$(call flow_run,4_global_place,$(PNR),flow/4_global_place.tcl, \
	  flow/settings.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/3_scan_swap.odb $(FLOW_SDC_FILES),$@)

$(FLOW_DIR)/5_scan_stitch.odb: $(FLOW_DIR)/4_global_place.odb FORCE
	$(call flow_run,5_scan_stitch,$(PNR),flow/5_scan_stitch.tcl, \
	  flow/settings.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/4_global_place.odb,$@ $(FLOW_DIR)/scan_chains.tsv)

$(FLOW_DIR)/6_detail_place.odb: $(FLOW_DIR)/5_scan_stitch.odb FORCE
	$(call flow_run,6_detail_place,$(PNR),flow/6_detail_place.tcl, \
	  flow/settings.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/5_scan_stitch.odb $(FLOW_SDC_FILES) $(FLOW_SPARES) $(if $(FLOW_SPARES),flow/spare_cells.tcl), \
	  $@ $(FLOW_DIR)/6_detail_place.def)

# the router draws no picture
$(FLOW_DIR)/6_detail_place.png: export QT_QPA_PLATFORM = offscreen
$(FLOW_DIR)/6_detail_place.png: $(FLOW_DIR)/6_detail_place.odb FORCE
	$(call flow_run,layout_picture,$(OPENROAD),flow/layout_picture.tcl, \
	  flow/settings.tcl $(FLOW_SETTINGS) $(FLOW_DIR)/6_detail_place.def,$@)

check-floorplan: $(FLOW_DIR)/6_detail_place.odb
	$(PNR) -threads $(FLOW_THREADS) -exit -no_init scripts/check_floorplan.tcl

FORCE:
