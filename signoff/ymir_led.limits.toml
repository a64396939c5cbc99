# Ymir-LED top level: targets of the specification
kind = "block"
kit = "asap7"

# twice the planned 15,000 cells of the top's own logic
cells = 30000

[limits]
# the 3% static drop per rail is shared: 2% here, 1% inside each tile
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core_clk: 900 MHz in function, 100 MHz in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# pclk: 100 MHz, asynchronous to core_clk
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# parameters: the context network abuts on the west
[[timing.port]]
name = "par_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# bitstream: the fetch unit is farther, on the west
[[timing.port]]
name = "bs_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20

# latents: to the synthesis network on the east
[[timing.port]]
name = "lat_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# APB on the south, timed on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# sustained workload: vectors accepted per 1000 cycles
[[goal]]
figure = "bench_vectors_per_kcycle"
min = 950

# vector in to latents out, with no stall
[[goal]]
figure = "bench_latency_cycles"
max = 16

# every position coded, no escape: one vector each cycle
[[goal]]
figure = "bench_peak_vectors_per_kcycle"
min = 1000

# outline: 2:1, two rows of eight tiles each at 60% utilization, every
# channel at its 12 um maximum (676.08 x 338.04 um)
[[goal]]
figure = "die_area_um2"
max = 228542.1
