# FLOW_DIR, FLOW_SDC_FILES and FORCE come from flow.mk, which is included
# ahead of this file.
BACKEND_DIR     ?= $(BUILD)/backend
BACKEND_THREADS := 4
SIGNOFF_CONFIG  ?= signoff/bongora_rsd.toml
SIGNOFF_SYNTH   ?= equiv

# Extra options of the tree builder, such as its skew bound, come from the
# tool settings in tools/.
CTS_ARGS ?=
HOLD_REPAIR_ARGS ?=

# parasitics for the ECO stage in place of the finish stage's own
ECO_SPEF ?=

export BACKEND_DIR CTS_ARGS HOLD_REPAIR_ARGS ECO_SPEF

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
	  flow/settings.tcl $(FLOW_SETTINGS) flow/hold_buffers.tcl $(FLOW_DIR)/6_detail_place.odb $(FLOW_SDC_FILES),$@,$(CTS_ARGS) $(HOLD_REPAIR_ARGS))

$(BACKEND_DIR)/8_global_route.odb: $(BACKEND_DIR)/7_clock_tree.odb FORCE
	$(call backend_run,8_global_route,flow/8_global_route.tcl, \
	  flow/settings.tcl $(FLOW_SETTINGS) flow/hold_buffers.tcl $(BACKEND_DIR)/7_clock_tree.odb $(FLOW_SDC_FILES),$@,$(HOLD_REPAIR_ARGS))

$(BACKEND_DIR)/9_detail_route.odb: $(BACKEND_DIR)/8_global_route.odb FORCE
	$(call backend_run,9_detail_route,flow/9_detail_route.tcl, \
	  flow/settings.tcl $(FLOW_SETTINGS) $(BACKEND_DIR)/8_global_route.odb $(FLOW_SDC_FILES),$@)

$(BACKEND_DIR)/10_finish.odb: $(BACKEND_DIR)/9_detail_route.odb FORCE
	$(call backend_run,10_finish,flow/10_finish.tcl, \
	  flow/settings.tcl $(FLOW_SETTINGS) $(BACKEND_DIR)/9_detail_route.odb $(FLOW_SDC_FILES), \
	  $(addprefix $(BACKEND_DIR)/10_finish.,$(BACKEND_VIEWS)))

# The ECO writes its views through the finish script, or copies the finish
# stage's when nothing is left to repair.
$(BACKEND_DIR)/11_eco.odb: $(BACKEND_DIR)/10_finish.odb FORCE
	$(call backend_run,11_eco,flow/11_eco.tcl, \
	  flow/settings.tcl $(FLOW_SETTINGS) flow/10_finish.tcl $(FLOW_SDC_FILES) $(ECO_SPEF) \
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

# The tools' versions first, then release 1.0 from synthesis and its proof
# against the RTL, then the ECO of release 1.1 on its routed database, the
# power recovery of release 1.2 on the ECO's, speed grade 1200, the grade
# with spare cells, ECO 2 on it, the portrait derivative and ECO 3 on the
# layouts of 1.2, 2.1 and 3.0.
signoff:
	$(MAKE) -f $(TOP_MAKEFILE) tool-versions
	$(MAKE) -f $(TOP_MAKEFILE) $(SIGNOFF_SYNTH)
	$(MAKE) -f $(TOP_MAKEFILE) backend
	@status=0; \
	$(CHECK_MAKE) -f $(TOP_MAKEFILE) -k $(SIGNOFF_CHECKS) || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(CHECK_MAKE) -f $(TOP_MAKEFILE) eco1-signoff || status=1; \
	$(CHECK_MAKE) -f $(TOP_MAKEFILE) power1-signoff || status=1; \
	$(CHECK_MAKE) -f $(TOP_MAKEFILE) g1200-signoff || status=1; \
	$(CHECK_MAKE) -f $(TOP_MAKEFILE) spare-signoff || status=1; \
	$(CHECK_MAKE) -f $(TOP_MAKEFILE) eco2-signoff || status=1; \
	$(CHECK_MAKE) -f $(TOP_MAKEFILE) portrait-signoff || status=1; \
	$(CHECK_MAKE) -f $(TOP_MAKEFILE) eco3-signoff || status=1; \
	exit $$status

# hand-off views of the releases that ECO 3 mends (1.3, 2.2 and 3.1), each
# from its routed database and with its check. handoff-views builds one
# set; it defaults to release 1.2's database, as the older releases'
# targets use it.
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_MODES   := full low shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)
HANDOFF_DB_DIR  ?= $(BUILD)/power1/backend
HANDOFF_STAGE   ?= 14_power1
HANDOFF_SDC     ?= constraints/eco1/bongora_rsd_full.sdc

# The target that brings the routed database up to date. Leave it empty to
# take a kept run as it stands, such as HANDOFF_DB_DIR=build/r06/backend
# HANDOFF_STAGE=11_eco HANDOFF_SDC=constraints/bongora_rsd_full.sdc.
HANDOFF_BACKEND ?= power1-layout

# Sign-off's report for the slack table. Empty leaves the comparison out,
# and the check says so.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/bongora_rsd_power1/report.json

HANDOFF_INPUTS = $(addprefix $(HANDOFF_DB_DIR)/$(HANDOFF_STAGE).,odb def v gds)

# HANDOFF_SESSION LOG, VARIABLES[, TOOL]
define HANDOFF_SESSION
$(2) BACKEND_DIR=$(HANDOFF_DB_DIR) HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_DIR=$(HANDOFF_DIR) FLOW_SDC=$(HANDOFF_SDC) \
  $(or $(3),$(PNR)) -threads $(BACKEND_THREADS) -exit -no_init flow/12_handoff.tcl > $(HANDOFF_DIR)/logs/$(1).log 2>&1 \
  || { tail -20 $(HANDOFF_DIR)/logs/$(1).log; exit 1; }
endef

# The router's extractor reads about 8% more capacitance than sign-off from
# the same rules, so the SPEF comes from OpenROAD's own extractor.
.PHONY: handoff handoff-views
handoff:
	$(MAKE) -f $(TOP_MAKEFILE) eco3-handoff

handoff-views: $(HANDOFF_BACKEND)
	@test -n "$(HANDOFF_DIR)" || { echo "handoff: HANDOFF_DIR is empty"; exit 1; }
	@for input in $(HANDOFF_INPUTS); do \
	  test -f $$input || { echo "handoff: missing input $$input"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/bongora_rsd* $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/check
	mkdir -p $(HANDOFF_DIR)/logs
	$(call HANDOFF_SESSION,abstract,HANDOFF_VIEW=abstract)
	$(call HANDOFF_SESSION,parasitics,HANDOFF_VIEW=parasitics,openroad)
	@set -e; for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: $$mode $$corner constraints"; \
	    $(call HANDOFF_SESSION,sdc_$${mode}_$$corner,HANDOFF_VIEW=sdc HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner); \
	    echo "handoff: $$mode $$corner timing view"; \
	    $(call HANDOFF_SESSION,liberty_$${mode}_$$corner,HANDOFF_VIEW=liberty HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner); \
	  done; \
	done
	cp $(HANDOFF_DB_DIR)/$(HANDOFF_STAGE).gds $(HANDOFF_DIR)/bongora_rsd.gds
	cp $(HANDOFF_DB_DIR)/$(HANDOFF_STAGE).v $(HANDOFF_DIR)/bongora_rsd.v
	$(HANDOFF_PYTHON) scripts/check_handoff.py --views $(HANDOFF_DIR) --out $(HANDOFF_DIR)/check \
	  --tool "$(PNR)" --threads $(BACKEND_THREADS) --signoff "$(HANDOFF_SIGNOFF)" \
	  --constraints $(dir $(HANDOFF_SDC))
