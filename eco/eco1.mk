# ECO 1 (release 1.1): the 1.0 RTL and bench with the patches of eco/
# applied to a copy, its synthesis, and its bench runs. The layout stage and
# its sign-off follow in flow/eco1.mk.
ECO1_DIR     := $(BUILD)/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := $(wildcard eco/eco1_*.patch)

# The copy holds what synthesis and the bench read, laid out as the project
# is, so that both run in it unchanged.
ECO1_COPIED := rtl tb sim tools constraints

# the 1.0 runs and the runs that the ECO adds
ECO1_BENCH_RUNS := $(BENCH_RUNS) presetn_stopped:9 reset_pairs:10

.PHONY: eco1-src eco1-bench eco1-synth eco1-equiv

eco1-src:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done

eco1-bench: eco1-src
	@mkdir -p $(ECO1_DIR)/bench
	@for run in $(ECO1_BENCH_RUNS); do \
	  log=$(ECO1_DIR)/bench/bench_$${run%%:*}.log; \
	  $(call sim_bench_in,$(ECO1_SRC),$${run%%:*},$${run##*:}) > $$log 2>&1; \
	  tail -1 $$log | grep -qx 'BENCH PASS' \
	    && echo "$${run%%:*}: pass" || { echo "$${run%%:*}: FAIL, log $$log"; exit 1; }; \
	done

# synthesis of the patched RTL, run in the copy
eco1-synth: eco1-src
	$(call synth_in,$(ECO1_SRC),$(ECO1_DIR)/synth)

# the patched copy's netlist proved equal to its RTL, which the sign-off
# configurations' [[retimed]] entry rests on
eco1-equiv: eco1-synth
	$(call equiv_in,$(ECO1_DIR)/synth)

# layout: the cones of the changed registers, copied into the routed
# database of release 1.0, placed and routed
ECO1_BACKEND := $(ECO1_DIR)/backend
ECO1_START   := $(BUILD)/backend/11_eco
ECO1_SDC     := constraints/eco1/bongora_rsd_full.sdc
ECO1_LEFS    := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)

export ECO1_START

.PHONY: eco1 eco1-cones eco1-layout

eco1: eco1-layout

eco1-cones: eco1-synth
	mkdir -p $(ECO1_BACKEND)
	python3 scripts/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO1_DIR)/synth/bongora_rsd.v \
	  --registers eco/eco1_registers.txt --lef $(ECO1_LEFS) \
	  --out $(ECO1_BACKEND)/eco1_cones.tcl --report $(ECO1_BACKEND)/eco1_cones.rpt

# The 1.0 stages run first in a make of their own, and the ECO stage in
# another with the ECO's folder and constraints, so that neither changes
# the other's variables.
eco1-layout:
	$(MAKE) -f $(TOP_MAKEFILE) backend
	$(MAKE) -f $(TOP_MAKEFILE) eco1-cones
	$(MAKE) -f $(TOP_MAKEFILE) BACKEND_DIR=$(ECO1_BACKEND) FLOW_SDC=$(ECO1_SDC) $(ECO1_BACKEND)/13_eco1.odb

$(ECO1_BACKEND)/13_eco1.odb: FORCE
	$(call backend_run,13_eco1,flow/13_eco1.tcl, \
	  flow/settings.tcl flow/10_finish.tcl $(wildcard constraints/*.sdc) $(FLOW_SDC_FILES) \
	  $(ECO1_START).odb $(ECO1_START).spef $(ECO1_BACKEND)/eco1_cones.tcl, \
	  $(addprefix $(ECO1_BACKEND)/13_eco1.,$(BACKEND_VIEWS)))

# project checks and sign-off of the ECO, as for release 1.0
ECO1_CONFIG  := signoff/bongora_rsd_eco1.toml
ECO1_CHECKS  := checks check-bridge-reset-order
ECO1_CHECK_VARIABLES := CHECK_BACKEND=$(ECO1_BACKEND) CHECK_DB=$(ECO1_BACKEND)/13_eco1.odb \
  CHECKS_DIR=$(ECO1_DIR)/checks FLOW_SDC=$(ECO1_SDC)

.PHONY: eco1-checks eco1-check-floorplan eco1-signoff

eco1-checks:
	@mkdir -p $(ECO1_DIR)/checks
	@status=0; \
	CHECK_SDC_DIR=constraints/eco1 $(CHECK_MAKE) -f $(TOP_MAKEFILE) -k $(ECO1_CHECK_VARIABLES) $(ECO1_CHECKS) || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) eco1-check-floorplan || status=1; \
	exit $$status

# the floorplan check on the ECO's database, without the placement stage
# that check-floorplan would bring up to date
eco1-check-floorplan:
	CHECK_DB=$(ECO1_BACKEND)/13_eco1.odb FLOW_SDC=$(ECO1_SDC) \
	  $(PNR) -threads $(FLOW_THREADS) -exit -no_init scripts/check_floorplan.tcl

eco1-signoff:
	$(MAKE) -f $(TOP_MAKEFILE) eco1-layout
	@status=0; \
	$(MAKE) -f $(TOP_MAKEFILE) eco1-equiv || status=1; \
	$(MAKE) -f $(TOP_MAKEFILE) eco1-checks || status=1; \
	signoff run $(ECO1_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	exit $$status
