kind = "block"
kit = "asap7"
cells = 60000                  # twice the planned 30,000

[limits]
ir_drop_pct = 2.0              # the top's share of 2.4% at peak (3% at 1.25 times peak); the tile has 0.4%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.0

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist"]
period_ns = 0.690

[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "capture", "bist"]
period_ns = 1.380

[[timing.clock]]
name = ["tck"]
period_ns = 20.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.020]

# interfaces
[[timing.port]]
name = ["sc_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]

[[timing.port]]
name = ["tm_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["rast_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]

[[timing.port]]
name = ["tdi", "tms", "tdo"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]          # tester
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput
[[goal]]
figure = "bench_throughput_pct"
min = 99.0
