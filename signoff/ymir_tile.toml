include = "signoff/ymir_tile.limits.toml"
design = "designs/ymir_tile.json"

[files]
synth = "build/ymir_tile/results/asap7/ymir_tile/base/1_2_yosys.v"
odb = "build/ymir_tile/results/asap7/ymir_tile/base/6_final.odb"
gds = "build/ymir_tile/results/asap7/ymir_tile/base/6_final.gds"

# The tile alone, with its return path driven, so that lane_valid is seen: the
# top leaves it unread and times its latent write from return_valid instead
[[extra_bench]]
top = "ymir_tile_tb"
files = ["tb/ymir_tile_tb.sv"]
plusargs = ["+test=lane"]

[[mode]]
name = "func"
sdc = ["constraints/ymir_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ymir_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in by the layout flow"

# Port budgets derived from the top's timing: every input is registered at
# the tile's port and every output comes from a register, so the top's wires
# and logic take most of the period (see the implementation notes, Tile)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.8889]
output_ns = [0.0, 0.8333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 8.0]
output_ns = [0.0, 7.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
