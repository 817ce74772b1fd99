# Bongora-RSD limits, from the statement of work
kind = "block"
kit = "asap7"

# planned size 50,000 placed cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# static drop is judged with 3 mW for each accessed SRAM
[power]
macro_mw.fakeregfile_128x64 = 3.0

# full rate: clk_core from clk_hbm
[[timing.clock]]
name = "clk_hbm"
modes = ["full"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_core"
modes = ["full"]
period_ns = 0.8889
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
period_ns = 0.8889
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
period_ns = 0.8889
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

# read input from the PHY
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
[[goal]]
figure = "bench_fast_path_gbps"
min = 71.9

[[goal]]
figure = "bench_fast_path_latency_cycles"
max = 7

[[goal]]
figure = "bench_min_core_phase_ps"
min = 444

# outline at 53% utilization in 3:2, fixed at RTL freeze (die 167.778 x 114.480 um)
[[goal]]
figure = "die_area_um2"
max = 19210
