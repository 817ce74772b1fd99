CHECKS_DIR    = $(BUILD)/checks
CHECK_THREADS := 2
CHECK_BACKEND ?= $(or $(BACKEND_DIR),$(BUILD)/backend)
CHECK_DB      ?= $(firstword $(wildcard $(addprefix $(CHECK_BACKEND)/,11_eco.odb 10_finish.odb 7_clock_tree.odb)) \
                   $(BUILD)/flow/6_detail_place.odb)
CHECK_DEF     ?= $(basename $(CHECK_DB)).def
CHECK_SPEF    ?= $(wildcard $(basename $(CHECK_DB)).spef)
CHECK_CHAINS  ?= $(BUILD)/flow/scan_chains.tsv
CHECK_BENCH   ?= $(sort $(wildcard tb/rsd_tb_*.sv)) tb/bongora_rsd_tb.sv
CHECK_PERIOD  ?= 0.8889
CHECK_TIMEOUT := 1800

# the shortest clock phase that the duty-cycle report sets against clk_core_out
CHECK_MIN_PHASE_PS ?= 444

CHECK_NETLIST     = $(CHECKS_DIR)/netlist/bongora_rsd.v
CHECK_SIM_NETLIST = $(CHECKS_DIR)/netlist/bongora_rsd_rvt.v
CHECK_ENV = FLOW_DIR=$(or $(FLOW_DIR),$(BUILD)/flow) CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) \
  CHECK_THREADS=$(CHECK_THREADS)

.PHONY: checks check-clock-tree check-duty-cycle check-slvt check-idle-power check-scan-shift check-netlist \
  check-bridge-reset-order \
  check-exceptions

# make -k checks runs every check past a failure
checks: check-clock-tree check-duty-cycle check-slvt check-idle-power check-scan-shift check-exceptions

check-clock-tree:
	@mkdir -p $(CHECKS_DIR)/clock_tree
	@set -o pipefail; $(CHECK_ENV) CHECK_OUT=$(CHECKS_DIR)/clock_tree \
	  $(PNR) -threads $(CHECK_THREADS) -exit -no_init scripts/check_clock_tree.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/clock_tree.log

check-duty-cycle:
	@mkdir -p $(CHECKS_DIR)/duty_cycle
	@set -o pipefail; $(CHECK_ENV) CHECK_OUT=$(CHECKS_DIR)/duty_cycle CHECK_MIN_PHASE_PS=$(CHECK_MIN_PHASE_PS) \
	  $(PNR) -threads $(CHECK_THREADS) -exit -no_init scripts/report_duty_cycle.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/duty_cycle.log

check-slvt:
	@python3 scripts/check_slvt.py $(CHECK_DEF)

# The cell models are RVT only, so a copy of the netlist maps LVT and SLVT
# cells onto the RVT models of the same function.
check-netlist:
	@mkdir -p $(dir $(CHECK_NETLIST))
	@$(CHECK_ENV) CHECK_NETLIST=$(CHECK_NETLIST) \
	  $(PNR) -threads $(CHECK_THREADS) -exit -no_init scripts/write_netlist.tcl > $(CHECKS_DIR)/netlist/write.log 2>&1 \
	  || { grep FAIL $(CHECKS_DIR)/netlist/write.log || tail -5 $(CHECKS_DIR)/netlist/write.log; exit 1; }
	@sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(CHECK_NETLIST) > $(CHECK_SIM_NETLIST)

check-scan-shift check-idle-power: SIM_THREADS = $(CHECK_THREADS)

check-scan-shift: check-netlist
	@test -n '$(value sim_netlist)' || { echo "FAIL scan shift: tools/tools.mk defines no sim_netlist"; exit 1; }
	@set -o pipefail; timeout $(CHECK_TIMEOUT) $(call sim_netlist,scan_shift_tb,scripts/scan_shift_ram.sv \
	  $(CHECK_SIM_NETLIST) scripts/scan_shift_tb.sv,+chains=$(CHECK_CHAINS)) 2>&1 | tee $(CHECKS_DIR)/scan_shift.log \
	  || { echo "FAIL scan shift: the simulation failed or ran past $(CHECK_TIMEOUT) s"; exit 1; }
	@grep -q '^PASS scan shift' $(CHECKS_DIR)/scan_shift.log \
	  || { echo "FAIL scan shift: no PASS line in $(CHECKS_DIR)/scan_shift.log"; exit 1; }

check-idle-power: check-netlist
	@test -n '$(value sim_netlist)' || { echo "FAIL idle power: tools/tools.mk defines no sim_netlist"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/power
	@rm -f $(CHECKS_DIR)/power/workload.vcd
	@timeout $(CHECK_TIMEOUT) $(call sim_netlist,workload_dump,sim/fakeregfile_128x64.sv $(CHECK_SIM_NETLIST) $(CHECK_BENCH) \
	  scripts/workload_dump.sv,+test=workload +period_ns=$(CHECK_PERIOD) +vcd=$(CHECKS_DIR)/power/workload.vcd) \
	  > $(CHECKS_DIR)/power/workload.log 2>&1 \
	  || { echo "FAIL idle power: the workload failed or ran past $(CHECK_TIMEOUT) s, log $(CHECKS_DIR)/power/workload.log"; \
	       exit 1; }
	@$(CHECK_ENV) python3 scripts/check_idle_power.py --tool "$(PNR)" --threads $(CHECK_THREADS) \
	  --database $(CHECK_DB) --log $(CHECKS_DIR)/power/workload.log --vcd $(CHECKS_DIR)/power/workload.vcd \
	  --scope workload_dump/bench/dut --out $(CHECKS_DIR)/power

# endpoints under each timing exception, by mode
check-exceptions:
	@mkdir -p $(CHECKS_DIR)/exceptions
	@set -o pipefail; $(CHECK_ENV) CHECK_OUT=$(CHECKS_DIR)/exceptions \
	  $(PNR) -threads $(CHECK_THREADS) -exit -no_init scripts/count_exceptions.tcl 2>&1 | tee $(CHECKS_DIR)/exceptions.log

# The ECO's core half of the bridge must see the APB reset before the pclk
# half's reset of the request toggle can reach it.
check-bridge-reset-order:
	@set -o pipefail; $(CHECK_ENV) \
	  $(PNR) -threads $(CHECK_THREADS) -exit -no_init scripts/check_bridge_reset_order.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/bridge_reset_order.log

# worst slack into and out of the RAMs beside the design's, by mode and
# corner, since every RAM arc rests on a typical view
RAM_SLACK_OUT     ?= $(CHECKS_DIR)/ram_slack
RAM_SLACK_REFUSAL ?= $(RAM_SLACK_OUT)/refusal
.PHONY: ram-slack ram-slack-refusal
ram-slack:
	@mkdir -p $(RAM_SLACK_OUT)
	@set -o pipefail; $(CHECK_ENV) RAM_SLACK_OUT=$(RAM_SLACK_OUT) \
	  $(PNR) -threads $(CHECK_THREADS) -exit -no_init scripts/ram_path_slack.tcl 2>&1 \
	  | grep -v '^read \|^\[INFO' | tee $(RAM_SLACK_OUT)/ram_slack.log

# The check must refuse a copy of the layout whose RAM pins are off their
# nets, timed with parasitics extracted from that copy.
ram-slack-refusal:
	@rm -rf $(RAM_SLACK_REFUSAL)
	@mkdir -p $(RAM_SLACK_REFUSAL)
	@$(CHECK_ENV) RAM_OPEN_OUT=$(RAM_SLACK_REFUSAL) \
	  $(PNR) -threads $(CHECK_THREADS) -exit -no_init tests/cases/ram_pins_disconnected.tcl \
	  > $(RAM_SLACK_REFUSAL)/write.log 2>&1 || { tail -20 $(RAM_SLACK_REFUSAL)/write.log; exit 1; }
	@echo "the RAM slack check on $(CHECK_DB) with its RAM pins off their nets, which it must refuse:"
	! $(MAKE) -f $(TOP_MAKEFILE) --no-print-directory ram-slack CHECK_DB=$(RAM_SLACK_REFUSAL)/bongora_rsd.odb \
	  CHECK_SPEF=$(RAM_SLACK_REFUSAL)/bongora_rsd.spef RAM_SLACK_OUT=$(RAM_SLACK_REFUSAL)/check \
	  > $(RAM_SLACK_REFUSAL)/check.log 2>&1
	grep '^FAIL ram path slack: .*no path in group' $(RAM_SLACK_REFUSAL)/check.log
	@echo "refused, as it must be"

# The same with the parasitics of a sign-off run (build/signoff/NAME), its
# SS extraction for the slow scenes and its FF extraction for the fast.
RAM_SLACK_SIGNOFF ?=
.PHONY: ram-slack-signoff
ram-slack-signoff:
	@test -n "$(RAM_SLACK_SIGNOFF)" || { echo "FAIL ram path slack: RAM_SLACK_SIGNOFF names no sign-off run"; exit 1; }
	@for corner in SS FF; do \
	  $(MAKE) -f $(TOP_MAKEFILE) --no-print-directory ram-slack RAM_SLACK_OUT=$(RAM_SLACK_OUT)/$$corner \
	    CHECK_SPEF=$(RAM_SLACK_SIGNOFF)/parasitics/$$corner.spef > $(RAM_SLACK_OUT).$$corner.log 2>&1 \
	    || { tail -5 $(RAM_SLACK_OUT).$$corner.log; exit 1; }; \
	done
	@{ head -1 $(RAM_SLACK_OUT)/SS/ram_path_slack.tsv; \
	  awk -F'\t' '$$2 == "SS"' $(RAM_SLACK_OUT)/SS/ram_path_slack.tsv; \
	  awk -F'\t' '$$2 == "FF"' $(RAM_SLACK_OUT)/FF/ram_path_slack.tsv; } > $(RAM_SLACK_OUT)/ram_path_slack.tsv
	@test $$(wc -l < $(RAM_SLACK_OUT)/ram_path_slack.tsv) -eq 37 \
	  || { echo "FAIL ram path slack: $(RAM_SLACK_OUT)/ram_path_slack.tsv lacks rows"; exit 1; }
	@column -t -s "$$(printf '\t')" $(RAM_SLACK_OUT)/ram_path_slack.tsv | cut -c1-160
