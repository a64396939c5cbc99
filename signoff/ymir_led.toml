include = ["signoff/ymir_led.limits.toml", "signoff/ymir_led.power.toml"]
design = "designs/ymir_led.json"
patience = 4

[files]
synth = "build/ymir_led/results/asap7/ymir_led/base/1_2_yosys.v"
odb = "build/ymir_led/results/asap7/ymir_led/base/6_final.odb"
gds = "build/ymir_led/results/asap7/ymir_led/base/6_final.gds"

# The clock gates' test enable: with scan_en high every gated register word
# loads, which only the RTL shows (after layout the words shift their chain),
# so this bench counts for coverage and mutants but not for gate simulation
[[extra_bench]]
top = "ymir_led_tb"
files = ["tb/ymir_led_tb.sv"]
plusargs = ["+test=test_enable"]

[[mode]]
name = "func"
sdc = ["constraints/ymir_led.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ymir_led.shift.sdc"]

[[macro]]
name = "ymir_tile"
lef = "build/ymir_tile/ymir_tile.lef"
gds = "build/ymir_tile/results/asap7/ymir_tile/base/6_final.gds"
lib = { slow = "build/ymir_tile/ymir_tile_slow.lib", typical = "build/ymir_tile/ymir_tile_typical.lib", fast = "build/ymir_tile/ymir_tile_fast.lib" }

# Crossings between pclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["bridge.request_toggle", "bridge.acknowledge_toggle"]
reason = "the APB request and its acknowledge are single toggles, each taken through two flip-flops in the other domain"

[[crossing]]
scheme = "qualified"
from = ["bridge.request_address", "bridge.request_wdata", "bridge.request_write"]
reason = "held in pclk from the request toggle until the acknowledge returns, and taken in core_clk only on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["bridge.core_rdata", "bridge.core_error"]
reason = "loaded in core_clk only with a response, ahead of the acknowledge toggle, and changed by no reset, so they are held from the toggle until the next request. pclk takes them three edges after the toggle moved, and only while the synchronized core reset is low"

# Resets, each released through a synchronizer in both domains
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["resets.core_sync.first_stage", "resets.core_sync.second_stage", "resets.core_to_apb.first_stage"]
reason = "core_rst_n is asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["resets.apb_sync.first_stage", "resets.apb_sync.second_stage", "resets.apb_to_core.first_stage"]
reason = "presetn is asserted asynchronously and released through a synchronizer in each domain"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in by the layout flow"

# Scan: 40% of the period of the chain's clock, in both modes
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clocks and resets: driven like the other inputs, resets timed from zero
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

# Interfaces in shift mode keep their functional budgets
[[timing.port]]
name = "par_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bs_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "lat_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
