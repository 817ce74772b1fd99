# FLOW_DIR, FLOW_SDC_FILES and FORCE come from flow.mk, which is included
# ahead of this file.
BACKEND_DIR     ?= $(BUILD)/backend
BACKEND_THREADS := 4
SIGNOFF_CONFIG  ?= signoff/bongora_rsd.toml
SIGNOFF_SYNTH   ?= synth

# Extra options of the tree builder, such as its skew bound, come from the
# tool settings in tools/.
CTS_ARGS ?=
HOLD_REPAIR_ARGS ?=

export BACKEND_DIR CTS_ARGS HOLD_REPAIR_ARGS

.PHONY: backend backend-clock-tree backend-global-route backend-detail-route \
  backend-finish backend-eco signoff

backend: backend-eco
backend-clock-tree: $(BACKEND_DIR)/7_clock_tree.odb
backend-global-route: $(BACKEND_DIR)/8_global_route.odb
backend-detail-route: $(BACKEND_DIR)/9_detail_route.odb
backend-finish: $(BACKEND_DIR)/10_finish.odb
backend-eco: $(BACKEND_DIR)/11_eco.odb

# Stamps as in the placement stages: a stage reruns only when the hash of
# the tool's version, its script, its inputs and its options differs from
# the one kept beside its outputs.
# backend_run STAGE, SCRIPT, INPUT FILES, OUTPUT FILES, OPTIONS
define backend_run
@for input in $(2) $(3); do \
  test -f $$input || { echo "$(1): missing input $$input"; exit 1; }; \
done; \
hash=$$({ $(PNR) -version; cat $(2) $(3); echo '$(5)'; } | sha256sum | cut -d' ' -f1); \
present=1; \
for output in $(4); do test -f $$output || present=0; done; \
if [ $$present = 1 ] && [ "$$(cat $(BACKEND_DIR)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
  echo "$(1): inputs unchanged"; \
else \
  rm -f $(BACKEND_DIR)/$(1).hash; \
  mkdir -p $(BACKEND_DIR)/logs; \
  echo "$(1): running"; \
  start=$$(date +%s); \
  $(PNR) -threads $(BACKEND_THREADS) -exit -no_init $(2) > $(BACKEND_DIR)/logs/$(1).log 2>&1 \
    || { tail -40 $(BACKEND_DIR)/logs/$(1).log; exit 1; }; \
  for output in $(4); do test -f $$output || { echo "$(1): $$output not written"; exit 1; }; done; \
  echo "$(1): done in $$(( $$(date +%s) - start )) s, log $(BACKEND_DIR)/logs/$(1).log"; \
  echo $$hash > $(BACKEND_DIR)/$(1).hash; \
fi
endef

BACKEND_VIEWS = odb def v spef gds png congestion.png

$(BACKEND_DIR)/7_clock_tree.odb: $(FLOW_DIR)/6_detail_place.odb FORCE
	$(call backend_run,7_clock_tree,flow/7_clock_tree.tcl, \
	  flow/settings.tcl flow/hold_buffers.tcl $(FLOW_DIR)/6_detail_place.odb $(FLOW_SDC_FILES),$@,$(CTS_ARGS) $(HOLD_REPAIR_ARGS))

$(BACKEND_DIR)/8_global_route.odb: $(BACKEND_DIR)/7_clock_tree.odb FORCE
	$(call backend_run,8_global_route,flow/8_global_route.tcl, \
	  flow/settings.tcl flow/hold_buffers.tcl $(BACKEND_DIR)/7_clock_tree.odb $(FLOW_SDC_FILES),$@,$(HOLD_REPAIR_ARGS))

$(BACKEND_DIR)/9_detail_route.odb: $(BACKEND_DIR)/8_global_route.odb FORCE
	$(call backend_run,9_detail_route,flow/9_detail_route.tcl, \
	  flow/settings.tcl $(BACKEND_DIR)/8_global_route.odb $(FLOW_SDC_FILES),$@)

$(BACKEND_DIR)/10_finish.odb: $(BACKEND_DIR)/9_detail_route.odb FORCE
	$(call backend_run,10_finish,flow/10_finish.tcl, \
	  flow/settings.tcl $(BACKEND_DIR)/9_detail_route.odb $(FLOW_SDC_FILES), \
	  $(addprefix $(BACKEND_DIR)/10_finish.,$(BACKEND_VIEWS)))

# The ECO writes its views through the finish script, or copies the finish
# stage's when nothing is left to repair.
$(BACKEND_DIR)/11_eco.odb: $(BACKEND_DIR)/10_finish.odb FORCE
	$(call backend_run,11_eco,flow/11_eco.tcl, \
	  flow/settings.tcl flow/10_finish.tcl $(FLOW_SDC_FILES) \
	  $(addprefix $(BACKEND_DIR)/10_finish.,$(BACKEND_VIEWS)), \
	  $(addprefix $(BACKEND_DIR)/11_eco.,$(BACKEND_VIEWS)),$(HOLD_REPAIR_ARGS))

# Sign-off from a clean checkout: synthesis, placement, these stages and the
# ECO, then the project's own checks and the sign-off command. Both run even
# when the other fails, and either failing fails the target.
SIGNOFF_CHECKS ?= checks check-floorplan
TOP_MAKEFILE = $(firstword $(MAKEFILE_LIST))

# The checks' line names make through a variable of its own, so that a dry
# run (make -n) prints it rather than running the checks and the sign-off.
CHECK_MAKE = $(MAKE)

# --record renews runs/signoff.csv, which a change that moves the figures needs
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) -f $(TOP_MAKEFILE) $(SIGNOFF_SYNTH)
	$(MAKE) -f $(TOP_MAKEFILE) backend
	@status=0; \
	$(CHECK_MAKE) -f $(TOP_MAKEFILE) -k $(SIGNOFF_CHECKS) || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
HANDOFF_DIR ?= $(BUILD)/handoff

.PHONY: handoff
handoff: backend
	mkdir -p $(HANDOFF_DIR)
	for corner in SS TT FF; do \
	  BACKEND_DIR=$(BACKEND_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner \
	    $(PNR) -threads $(BACKEND_THREADS) -exit -no_init flow/12_handoff.tcl > $(HANDOFF_DIR)/views_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(BACKEND_DIR)/11_eco.gds $(HANDOFF_DIR)/bongora_rsd.gds
	cp $(BACKEND_DIR)/11_eco.spef $(HANDOFF_DIR)/bongora_rsd.spef
	cp constraints/bongora_rsd_*.sdc $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)
