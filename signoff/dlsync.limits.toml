# Dolina-DLSYNC limits

kind = "block"
kit = "asap7"

# Ceiling, twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power assumed for the drop analysis
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_64x256 = 2.0, fakeram7_64x21 = 0.5 }

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941177
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.010, 0.055]

[[timing.clock]]
name = "clk_dfe"
modes = ["func"]
period_ns = 4.069011
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# Scan shift clocks
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_half"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.055]

[[timing.clock]]
name = "clk_dfe"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# West sample stream
[[timing.port]]
name = "dfe_*"
modes = ["func"]
input_ns = [0.0, 2.0]

# East resampled stream
[[timing.port]]
name = "fft_*"
modes = ["func"]
output_ns = [0.0, 0.75]

# North timing result
[[timing.port]]
name = "tim_*"
modes = ["func"]
output_ns = [0.0, 0.42]

# North register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained throughput of the workload run
[[goal]]
figure = "bench_throughput_msps"
min = 983.04

# Frame strobe latency over every run
[[goal]]
figure = "bench_max_strobe_latency_cycles"
max = 30

# Outline at 56% utilization and aspect 1.4, fixed at RTL freeze (die 218.700 x 157.410 um)
[[goal]]
figure = "die_area_um2"
max = 34426
