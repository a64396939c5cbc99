# Ymir-LED decode tile: targets of the specification
kind = "block"
kit = "asap7"

# twice the planned 22,000 cells of one tile
cells = 44000

[limits]
# the tile's share of the 3% static drop per rail
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# outline: the routed tile's cells and taps at 60% utilization, with three
# beat places a substream (70.74 x 140.94 um)
[[goal]]
figure = "die_area_um2"
max = 9970.1
