# Micro-op cache sign-off limits for the short-outline derivative, from the specification

kind = "block"
kit = "asap7"

# Twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Clocks
# 4/3 of the 800 MHz LPDDR5 clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.52]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Ports in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Macro power for the drop analysis: 2 mW at 0.96 GHz scaled to 1.0667 GHz, rounded up
[power]
macro_mw.fakeram_256x64 = 2.23
macro_mw.fakeram7_64x256 = 2.23
macro_mw.thermal_droop_sensor = 0.5

# Hit latency and throughput
[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

[[goal]]
figure = "bench_hit_lines_per_kcycle"
min = 1000

# Eight ops a cycle at 1.0667 GHz, less the rounding
[[goal]]
figure = "hit_gops"
value = "bench_hit_ops_per_kcycle / period_ns / 1000"
min = 8.533

# Outline of the short derivative: 1.25:1, taller than wide, no larger than the base block
[[goal]]
figure = "die_area_um2"
max = 49744
