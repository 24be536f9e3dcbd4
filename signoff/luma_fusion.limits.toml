# luma_fusion: the specification's limits

kind = "block"
kit = "asap7"

# about 51,000 standard cells as placed
cells = 51000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR analysis
[power.macro_mw]
fakeram7_256x256 = 3.0
fakeram_256x128 = 2.0
fakeram_256x64 = 1.2

# crossings between core_clk and apb_clk, and the asynchronous resets
[timing]
max_delay_ns = 1.0

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge: rectification block
[[timing.port]]
name = ["mono_*", "color_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# south edge: tone-mapping block
[[timing.port]]
name = ["fused_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# north edge: configuration port
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained throughput: 465 engine-cycles of SAD work per full-resolution block,
# bounded below by the input rate of 32 cycles per block
[[goal]]
figure = "block_cycles_over_target"
value = "bench_block_cycles - max(32, (465 + bench_sad_engines - 1) / bench_sad_engines)"
max = 0

# vector propagation between pyramid levels
[[goal]]
figure = "bench_max_propagation_cycles"
max = 8
