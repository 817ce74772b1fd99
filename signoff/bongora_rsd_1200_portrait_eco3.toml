include = ["signoff/bongora_rsd_1200_portrait.limits.toml", "signoff/bongora_rsd.retimed.toml"]
name = "bongora_rsd_1200_portrait_eco3"
design = "eco/design_eco3.json"

# ECO 3 (release 3.1) on the routed layout of the portrait derivative
# (release 3.0): the pclk half of the bridge takes the core reset
# synchronizer's output.
[files]
synth = "build/eco3/synth/bongora_rsd.v"
def = "build/eco3/release_3_1/17_eco3.def"
gds = "build/eco3/release_3_1/17_eco3.gds"

[[mode]]
name = "full"
sdc = ["constraints/eco3/g1200/bongora_rsd_full.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/eco3/g1200/bongora_rsd_low.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco3/g1200/bongora_rsd_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and the chains are stitched after global placement"

# ports that the specification's limits leave out
[[timing.port]]
name = "clk_hbm"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk_soc"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk_core_out"
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "presetn"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports are bounded by set_max_delay outside shift.
[[timing.port]]
name = "scan_in*"
modes = ["full", "low"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["full", "low"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# tester budget in shift, every data port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.select_soc"]
gated_by = ["u_apb_power_on_reset.stage2"]
reason = "the clock select into each side's two-flop rsd_sync, held at clk_hbm by the APB power-on reset synchronizer's output while it holds its reset"

[[crossing]]
scheme = "reset"
from = ["u_apb_power_on_reset.stage2"]
to = ["u_clock_mux.u_hbm_side.u_sync.stage1[3]", "u_clock_mux.u_soc_side.u_sync.stage1[3]"]
reason = "the APB power-on reset synchronizer's output holds the select at clk_hbm: it asserts at once and releases on a pclk edge after CLOCK_SELECT has taken its reset, so the held select does not change when it releases; each side takes the held select through its two-flop rsd_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.u_hbm_side.grant_state", "u_clock_mux.u_hbm_side.state", "u_clock_mux.u_soc_side.grant_state", "u_clock_mux.u_soc_side.state", "u_apb_bridge.request_toggle", "u_apb_bridge.acknowledge_toggle"]
reason = "single bits, each into a two-flop rsd_sync: each side's claim, on state and grant, and the bridge toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
to = ["u_core_reset_in_pclk.stage1"]
reason = "the core reset synchronizer's output reaches the pclk half of the bridge through a plain two-flop synchronizer, so that the pclk half asserts its view of the core reset on a pclk edge and releases it only after clk_core has released the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset.stage2"]
to = ["u_apb_reset_in_core.stage1"]
reason = "the pclk reset synchronizer's output reaches the core half of the bridge through a plain two-flop synchronizer, so that the core half asserts its reset on a clk_core edge and releases it only after the pclk half has taken its reset"

[[crossing]]
scheme = "reset"
from = ["presetn", "rst_n"]
reason = "asynchronous assertion and two-stage release in rsd_reset_sync; the power-on reset of the clock mux and select is their OR"

[[crossing]]
scheme = "reset"
from = ["u_clock_mux.u_hbm_reset.stage2", "u_clock_mux.u_soc_reset.stage2"]
reason = "each side's power-on reset, synchronized in its own clock, holds that side's claim, on and grant outputs at off and granting; the other side and the clock status take them through their two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_address", "u_apb_bridge.held_write", "u_apb_bridge.held_write_data"]
reason = "held from the request toggle until the acknowledge returns; the core half reads them only under access_valid, which follows from the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_read_data", "u_apb_bridge.response_error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "loaded with the acknowledge toggle; the APB block takes them only on request_done, which follows from the synchronized acknowledge"

# no writable register is wider than four bits
[[allow]]
what = "unread_input"
names = ["apb_pwdata"]
reason = "the writable registers (CLOCK_SELECT, CONTROL) use bits 3:0 of the write data; bits 31:4 are read by nothing"

# Standard-cell leakage at TT in the workload run, as for release 1.2: the
# run's leakage less that of the eleven RAMs (128.9 uW each at every corner).
# The bound is release 1.1's figure.
[[goal]]
figure = "stdcell_leakage_mw"
value = "leakage_power_mw - 11 * 0.1289"
max = 0.087

# A metal-only change: every cell of release 3.0 keeps its master and place,
# fill included, and one D pin changes net.
[frozen]
start = "build/portrait/power/14_power1.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
except = []
reason = "nothing is excepted: one flip-flop's D pin moves from rst_n to the core reset synchronizer's output, no cell is added, removed, moved or resized"

# targets of the ECO: the D pin's old and new nets alone are routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2
