kind = "block"
kit = "asap7"
cells = 72000                  # twice the planned 36,000

[limits]
ir_drop_pct = 0.4              # the tile's share of 2.4% at peak; the top has 2.0%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 0.690

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.020]
