# synthesis, equivalence and the early sign-off run

# the RTL's default, unless the command line gives another
NUM_ENGINES ?= $(shell sed -n 's/^ *parameter int NUM_ENGINES = \([0-9]*\).*/\1/p' rtl/bongora_rsd.sv)
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/bongora_rsd.v
SIGNOFF_CONFIG ?= signoff/bongora_rsd.toml

# Synthesis and the prover are pinned to 4 threads in synth.tcl and the job
# files, layout and sign-off here.
SYNTH_THREADS := 4

# the synthesized netlist until layout hands over a placed DEF
EARLY_INPUT ?= $(SYNTH_NETLIST)

.PHONY: synth equiv equiv-placed early

# Synthesis takes about a minute, so it always runs, and a new NUM_ENGINES or
# RTL file can never leave an old netlist behind. A constraint that synthesis
# could not apply (SDC-002) only warns there, so it is made to fail here.
synth:
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(NUM_ENGINES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	sed -n '/SDC-00[0-9]\|FLOW-04[0-6]/p' $(SYNTH_DIR)/synth.log
	! grep -q 'SDC-002' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cells_by_unit.rpt

# The prover refuses inputs reached through a link or lying in its own
# folder, so it runs in the real folder with its inputs one level down.
equiv: synth
	cd $$(realpath $(SYNTH_DIR)/equiv) && $(EQUIV) --config job.yaml

# The placed netlist has scan flops and stitched chains. It is compared with
# scan_en held low, and scan_out is taken off both sides. The stages of the
# synthesis that layout started from guide the proof.
PLACED_DB ?= $(BUILD)/flow/6_detail_place.odb
EQUIV_PLACED_DIR := $(SYNTH_DIR)/equiv_placed
# the placed-netlist proof's two scripts, relative to a source tree
EQUIV_PLACED_NETLIST_SCRIPT   := tools/eqcheck/placed_netlist.tcl
EQUIV_PLACED_REFERENCE_SCRIPT := tools/eqcheck/placed_reference.tcl

equiv-placed:
	test -f $(PLACED_DB)
	test -d $(SYNTH_DIR)/equiv/in/stages
	rm -rf $(EQUIV_PLACED_DIR)
	mkdir -p $(EQUIV_PLACED_DIR)/in
	PLACED_DB=$(PLACED_DB) PLACED_NETLIST=$(EQUIV_PLACED_DIR)/in/bongora_rsd.v \
	  $(PNR) -threads $(SYNTH_THREADS) -exit -no_init $(EQUIV_PLACED_NETLIST_SCRIPT) > $(EQUIV_PLACED_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_PLACED_DIR)/netlist.log; exit 1; }
	$(SYNTH) $(EQUIV_PLACED_REFERENCE_SCRIPT) $(EQUIV_PLACED_DIR) $(NUM_ENGINES) > $(EQUIV_PLACED_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_PLACED_DIR)/reference.log; exit 1; }
	cp -r $(SYNTH_DIR)/equiv/in/stages $(EQUIV_PLACED_DIR)/in/
	cd $$(realpath $(EQUIV_PLACED_DIR)) && $(EQUIV) --config job.yaml

early: synth
	signoff run $(SIGNOFF_CONFIG) -j $(SYNTH_THREADS) --early $(EARLY_INPUT) --out $(SYNTH_DIR)/early

# synth_in FOLDER, OUTPUT: synthesis in a copy of the project, such as an
# ECO's patched RTL, with the checks of the synth target
define synth_in
mkdir -p $(2)
cd $(1) && $(SYNTH) tools/synth.tcl $(abspath $(2)) $(NUM_ENGINES) > $(abspath $(2))/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }
! grep -q 'SDC-002' $(2)/synth.log
grep 'FLOW-040' $(2)/synth.log
endef
