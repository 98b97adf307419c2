include = "signoff/zcull_tile.limits.toml"
design = "designs/zcull_tile.json"

[files]
synth = "build/zcull_tile/synth/zcull_tile.v"
def = "build/zcull_tile/final/zcull_tile.def"
gds = "build/zcull_tile/final/zcull_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/zcull_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zcull_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/zcull_tile/capture.sdc"]
