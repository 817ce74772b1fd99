# Bongora-RSD portrait derivative: the limits of speed grade 1200 (clk_hbm
# at 1.2 GHz) in a 2:3 outline, long side south to north, for a tall slot
kind = "block"
kit = "asap7"

# planned size 50,000 placed cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# static drop: 3 mW for each accessed SRAM at 1.125 GHz, scaled to 1.2 GHz
[power]
macro_mw.fakeregfile_128x64 = 3.2

# full rate: clk_core from clk_hbm at 1.2 GHz
[[timing.clock]]
name = "clk_hbm"
modes = ["full"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_core"
modes = ["full"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_soc"
modes = ["full"]
period_ns = 1.3334
uncertainty_ns = [0.008, 0.027]
optional = true

[[timing.clock]]
name = "pclk"
modes = ["full"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# low rate: clk_core from clk_soc
[[timing.clock]]
name = "clk_soc"
modes = ["low"]
period_ns = 1.3334
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_core"
modes = ["low"]
period_ns = 1.3334
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_hbm"
modes = ["low"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.040]
optional = true

[[timing.clock]]
name = "pclk"
modes = ["low"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "clk_hbm"
modes = ["shift"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.300]
optional = true

[[timing.clock]]
name = "clk_soc"
modes = ["shift"]
period_ns = 1.3334
uncertainty_ns = [0.008, 0.300]
optional = true

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]
optional = true

# read input from the PHY; the port budgets keep their absolute values
[[timing.port]]
name = "rd_*"
modes = ["full"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rd_*"
modes = ["low"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# re-read ready from the scheduler, on the read-input budget
[[timing.port]]
name = "sch_reread_ready"
modes = ["full"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sch_reread_ready"
modes = ["low"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# release and scheduler outputs to the controller
[[timing.port]]
name = "rel_*"
modes = ["full"]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rel_*"
modes = ["low"]
output_ns = [0.0, 0.535]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sch_credit"
modes = ["full"]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sch_credit"
modes = ["low"]
output_ns = [0.0, 0.535]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sch_reread_valid"
modes = ["full"]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sch_reread_valid"
modes = ["low"]
output_ns = [0.0, 0.535]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sch_reread_tag*"
modes = ["full"]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sch_reread_tag*"
modes = ["low"]
output_ns = [0.0, 0.535]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# APB
[[timing.port]]
name = "apb_*"
modes = ["full", "low"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput, latency and clock switch-over, from the testbench
# 76.8 GB/s at one codeword a cycle, the peak of both pseudo-channels at 9.6 Gb/s
[[goal]]
figure = "bench_fast_path_gbps"
min = 76.7

# one read a cycle, one in 16 slow at random: release rate in a steady window
[[goal]]
figure = "bench_slow_mix_gbps"
min = 76.6

[[goal]]
figure = "bench_fast_path_latency_cycles"
max = 7

# half the clk_hbm period
[[goal]]
figure = "bench_min_core_phase_ps"
min = 416

# the area of the slot, as that of 1.x; the outline is 2:3, long side south to north
[[goal]]
figure = "die_area_um2"
max = 19210
