# Commands of the tools that the flow uses. Only this folder names them.

SIM          ?= poppy sim
SIM_VERILATE ?= poppy verilate
SYNTH        ?= gatesyn
PNR          ?= laypnr
EQUIV        ?= eqcheck

SIM_FLAGS    ?= --timescale 1ns/1ps
SIM_SEED     ?= 1
SIM_THREADS  ?= 1

ASAP7_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v)
SIM_CELL_FLAGS := $(addprefix -v ,$(ASAP7_CELL_MODELS))

# sim_unit NAME: a unit bench from tb/unit, file list tb/unit/NAME.f
define sim_unit
$(SIM) $(SIM_FLAGS) --threads $(SIM_THREADS) -f tb/unit/$(1).f $(SIM_CELL_FLAGS) --top $(1)_tb --seed $(SIM_SEED)
endef

# sim_netlist TOP, FILES, PLUSARGS: a testbench on a netlist with the kit's cell models, without delays
define sim_netlist
$(SIM) $(SIM_FLAGS) --threads $(SIM_THREADS) -nospecify $(SIM_CELL_FLAGS) $(2) --top $(1) --seed $(SIM_SEED) $(3)
endef

# clock tree builder options of the router
CTS_ARGS ?= -max_skew 60

# The router's hold repair pads by default every end that meets the hold
# margin narrowly as well, which took 996 buffers at global routing in r06
# for 5 ends under the margin. Only ends under the margin are repaired.
HOLD_REPAIR_ARGS ?= -hold_missed_only

# sim_bench_in FOLDER, TEST, SEED[, PLUSARGS]: a run of the top-level testbench in a copy of the project
define sim_bench_in
( cd $(1) && $(SIM) $(SIM_FLAGS) -f tb/bench.f $(SIM_CELL_FLAGS) --top bongora_rsd_tb +test=$(2) +seed=$(3) $(4) )
endef

# Versions of the tools against those recorded in tools/versions.txt. A
# sign-off run starts with this, so that a change of machine shows in its
# log before any check runs. A difference stops the run until the file is
# renewed (make tool-versions-record) and committed with the run record that
# first used the new tools.
.PHONY: tool-versions tool-versions-record
tool-versions:
	@mkdir -p $(BUILD)
	@tools/versions.sh > $(BUILD)/tool_versions.txt || { cat $(BUILD)/tool_versions.txt; echo "tool versions: a tool is missing"; exit 1; }
	@cat $(BUILD)/tool_versions.txt
	@diff -u tools/versions.txt $(BUILD)/tool_versions.txt \
	  || { echo "tool versions: they differ from tools/versions.txt"; exit 1; }

tool-versions-record:
	tools/versions.sh > tools/versions.txt

# equiv_in FOLDER: the equivalence job that synth_in wrote in FOLDER, such as
# an ECO's synthesis
define equiv_in
cd $$(realpath $(1)/equiv) && $(EQUIV) --config job.yaml
endef
