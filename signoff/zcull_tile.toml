include = "signoff/zcull_tile.limits.toml"
design = "designs/zcull_tile.json"

[files]
synth = "build/zcull_tile/synth/zcull_tile.v"
def = "build/zcull_tile/final/zcull_tile.def"
gds = "build/zcull_tile/final/zcull_tile.gds"

# the top's RTL, around the tile in the bench, holds the record SRAMs
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/zcull_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zcull_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/zcull_tile/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops and chains are inserted and stitched in the layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the ends of the two scan chains, open while clk is low"

# port budgets: every tile port is registered in the tile and again in the top, and the
# top takes 300 ps of each 690 ps crossing (clock-to-output, about 40 um of wire and the
# skew between the two levels' port registers come to about 170 ps)
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
