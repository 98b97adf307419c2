include = "signoff/zcull.limits.toml"
design = "designs/zcull.json"

[files]
synth = "build/zcull/synth/zcull.v"
def = "build/zcull/final/zcull.def"
gds = "build/zcull/final/zcull.gds"

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/lib/fakeregfile_64x64.lib", typical = "build/lib/fakeregfile_64x64.lib", fast = "build/lib/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "zcull_tile"
lef = "build/zcull_tile/views/zcull_tile.lef"
gds = "build/zcull_tile/final/zcull_tile.gds"
lib = { slow = "build/zcull_tile/views/zcull_tile_slow.lib", typical = "build/zcull_tile/views/zcull_tile_typical.lib", fast = "build/zcull_tile/views/zcull_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/zcull/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zcull/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/zcull/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/zcull/bist.sdc"]
