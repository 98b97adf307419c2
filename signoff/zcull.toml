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

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["*u_rst_sync.stage*"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through the two-stage synchronizer u_rst_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "in test mode the synchronizer is bypassed and the tester drives rst_n in step with clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 reset: it clears every TAP flip-flop directly, and tms is held high across its release, so the TAP stays in Test-Logic-Reset whichever tck edge sees the release first"

[[crossing]]
scheme = "synchroniser"
from = ["*bist_request*"]
to = ["*u_request_sync.stage1*"]
reason = "the BIST_RUN request, a tck level, enters clk through u_request_sync and only its rising edge starts a run"

[[crossing]]
scheme = "synchroniser"
from = ["*bist_done*"]
to = ["*u_done_sync.stage1*"]
reason = "BIST done, a clk level held until the next run, enters tck through u_done_sync"

[[crossing]]
scheme = "qualified"
from = ["*bist_pass*", "*u_compare.fail*"]
to = ["*dr_shift*"]
reason = "pass and fail are held while done is high, and BIST_STATUS captures them only with the synchronized done"

[[crossing]]
scheme = "static"
from = ["*test_mode*"]
reason = "test_mode changes only while clk is stopped, and every mode holds it by case analysis"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops, lockup latches and chains are inserted and stitched in the layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the scan chains pass into the tiles and between clk and axi_clk flip-flops"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[3]", "s_axi_wdata[4]"]
reason = "the slave ignores the protection bits and the byte offset of each address, and no register stores write data bits 3 and 4"

[power]
# [power] sources of zcull, written by flow/zcull/floorplan.tcl from the floorplan:
# bumps on a 50.0 um pitch, VDD and VSS alternating, each fed at points on the
# M9 straps of its net under its 25.0 um pad
sources.VDD = [["M9", 1.440, 14.247], ["M9", 1.440, 22.580], ["M9", 1.440, 30.913], ["M9", 8.640, 14.247], ["M9", 8.640, 22.580], ["M9", 8.640, 30.913], ["M9", 17.040, 14.247], ["M9", 17.040, 22.580], ["M9", 17.040, 30.913], ["M9", 101.040, 14.247], ["M9", 101.040, 22.580], ["M9", 101.040, 30.913], ["M9", 109.440, 14.247], ["M9", 109.440, 22.580], ["M9", 109.440, 30.913], ["M9", 117.840, 14.247], ["M9", 117.840, 22.580], ["M9", 117.840, 30.913], ["M9", 200.640, 14.247], ["M9", 200.640, 22.580], ["M9", 200.640, 30.913], ["M9", 209.040, 14.247], ["M9", 209.040, 22.580], ["M9", 209.040, 30.913], ["M9", 217.440, 14.247], ["M9", 217.440, 22.580], ["M9", 217.440, 30.913], ["M9", 300.240, 14.247], ["M9", 300.240, 22.580], ["M9", 300.240, 30.913], ["M9", 308.640, 14.247], ["M9", 308.640, 22.580], ["M9", 308.640, 30.913], ["M9", 317.040, 14.247], ["M9", 317.040, 22.580], ["M9", 317.040, 30.913], ["M9", 50.640, 64.247], ["M9", 50.640, 72.580], ["M9", 50.640, 80.913], ["M9", 59.040, 64.247], ["M9", 59.040, 72.580], ["M9", 59.040, 80.913], ["M9", 67.440, 64.247], ["M9", 67.440, 72.580], ["M9", 67.440, 80.913], ["M9", 150.240, 64.247], ["M9", 150.240, 72.580], ["M9", 150.240, 80.913], ["M9", 158.640, 64.247], ["M9", 158.640, 72.580], ["M9", 158.640, 80.913], ["M9", 167.040, 64.247], ["M9", 167.040, 72.580], ["M9", 167.040, 80.913], ["M9", 251.040, 64.247], ["M9", 251.040, 72.580], ["M9", 251.040, 80.913], ["M9", 259.440, 64.247], ["M9", 259.440, 72.580], ["M9", 259.440, 80.913], ["M9", 267.840, 64.247], ["M9", 267.840, 72.580], ["M9", 267.840, 80.913], ["M9", 350.640, 64.247], ["M9", 350.640, 72.580], ["M9", 350.640, 80.913], ["M9", 359.040, 64.247], ["M9", 359.040, 72.580], ["M9", 359.040, 80.913], ["M9", 367.440, 64.247], ["M9", 367.440, 72.580], ["M9", 367.440, 80.913], ["M9", 1.440, 114.247], ["M9", 1.440, 122.580], ["M9", 1.440, 130.913], ["M9", 8.640, 114.247], ["M9", 8.640, 122.580], ["M9", 8.640, 130.913], ["M9", 17.040, 114.247], ["M9", 17.040, 122.580], ["M9", 17.040, 130.913], ["M9", 101.040, 114.247], ["M9", 101.040, 122.580], ["M9", 101.040, 130.913], ["M9", 109.440, 114.247], ["M9", 109.440, 122.580], ["M9", 109.440, 130.913], ["M9", 117.840, 114.247], ["M9", 117.840, 122.580], ["M9", 117.840, 130.913], ["M9", 200.640, 114.247], ["M9", 200.640, 122.580], ["M9", 200.640, 130.913], ["M9", 209.040, 114.247], ["M9", 209.040, 122.580], ["M9", 209.040, 130.913], ["M9", 217.440, 114.247], ["M9", 217.440, 122.580], ["M9", 217.440, 130.913], ["M9", 300.240, 114.247], ["M9", 300.240, 122.580], ["M9", 300.240, 130.913], ["M9", 308.640, 114.247], ["M9", 308.640, 122.580], ["M9", 308.640, 130.913], ["M9", 317.040, 114.247], ["M9", 317.040, 122.580], ["M9", 317.040, 130.913], ["M9", 50.640, 164.247], ["M9", 50.640, 172.580], ["M9", 50.640, 180.913], ["M9", 59.040, 164.247], ["M9", 59.040, 172.580], ["M9", 59.040, 180.913], ["M9", 67.440, 164.247], ["M9", 67.440, 172.580], ["M9", 67.440, 180.913], ["M9", 150.240, 164.247], ["M9", 150.240, 172.580], ["M9", 150.240, 180.913], ["M9", 158.640, 164.247], ["M9", 158.640, 172.580], ["M9", 158.640, 180.913], ["M9", 167.040, 164.247], ["M9", 167.040, 172.580], ["M9", 167.040, 180.913], ["M9", 251.040, 164.247], ["M9", 251.040, 172.580], ["M9", 251.040, 180.913], ["M9", 259.440, 164.247], ["M9", 259.440, 172.580], ["M9", 259.440, 180.913], ["M9", 267.840, 164.247], ["M9", 267.840, 172.580], ["M9", 267.840, 180.913], ["M9", 350.640, 164.247], ["M9", 350.640, 172.580], ["M9", 350.640, 180.913], ["M9", 359.040, 164.247], ["M9", 359.040, 172.580], ["M9", 359.040, 180.913], ["M9", 367.440, 164.247], ["M9", 367.440, 172.580], ["M9", 367.440, 180.913], ["M9", 1.440, 214.247], ["M9", 1.440, 222.580], ["M9", 1.440, 230.913], ["M9", 8.640, 214.247], ["M9", 8.640, 222.580], ["M9", 8.640, 230.913], ["M9", 17.040, 214.247], ["M9", 17.040, 222.580], ["M9", 17.040, 230.913], ["M9", 101.040, 214.247], ["M9", 101.040, 222.580], ["M9", 101.040, 230.913], ["M9", 109.440, 214.247], ["M9", 109.440, 222.580], ["M9", 109.440, 230.913], ["M9", 117.840, 214.247], ["M9", 117.840, 222.580], ["M9", 117.840, 230.913], ["M9", 200.640, 214.247], ["M9", 200.640, 222.580], ["M9", 200.640, 230.913], ["M9", 209.040, 214.247], ["M9", 209.040, 222.580], ["M9", 209.040, 230.913], ["M9", 217.440, 214.247], ["M9", 217.440, 222.580], ["M9", 217.440, 230.913], ["M9", 300.240, 214.247], ["M9", 300.240, 222.580], ["M9", 300.240, 230.913], ["M9", 308.640, 214.247], ["M9", 308.640, 222.580], ["M9", 308.640, 230.913], ["M9", 317.040, 214.247], ["M9", 317.040, 222.580], ["M9", 317.040, 230.913]]
sources.VSS = [["M9", 51.240, 14.247], ["M9", 51.240, 22.580], ["M9", 51.240, 30.913], ["M9", 58.440, 14.247], ["M9", 58.440, 22.580], ["M9", 58.440, 30.913], ["M9", 66.840, 14.247], ["M9", 66.840, 22.580], ["M9", 66.840, 30.913], ["M9", 150.840, 14.247], ["M9", 150.840, 22.580], ["M9", 150.840, 30.913], ["M9", 159.240, 14.247], ["M9", 159.240, 22.580], ["M9", 159.240, 30.913], ["M9", 167.640, 14.247], ["M9", 167.640, 22.580], ["M9", 167.640, 30.913], ["M9", 250.440, 14.247], ["M9", 250.440, 22.580], ["M9", 250.440, 30.913], ["M9", 258.840, 14.247], ["M9", 258.840, 22.580], ["M9", 258.840, 30.913], ["M9", 267.240, 14.247], ["M9", 267.240, 22.580], ["M9", 267.240, 30.913], ["M9", 351.240, 14.247], ["M9", 351.240, 22.580], ["M9", 351.240, 30.913], ["M9", 358.440, 14.247], ["M9", 358.440, 22.580], ["M9", 358.440, 30.913], ["M9", 366.840, 14.247], ["M9", 366.840, 22.580], ["M9", 366.840, 30.913], ["M9", 0.840, 64.247], ["M9", 0.840, 72.580], ["M9", 0.840, 80.913], ["M9", 9.240, 64.247], ["M9", 9.240, 72.580], ["M9", 9.240, 80.913], ["M9", 17.640, 64.247], ["M9", 17.640, 72.580], ["M9", 17.640, 80.913], ["M9", 100.440, 64.247], ["M9", 100.440, 72.580], ["M9", 100.440, 80.913], ["M9", 108.840, 64.247], ["M9", 108.840, 72.580], ["M9", 108.840, 80.913], ["M9", 117.240, 64.247], ["M9", 117.240, 72.580], ["M9", 117.240, 80.913], ["M9", 201.240, 64.247], ["M9", 201.240, 72.580], ["M9", 201.240, 80.913], ["M9", 208.440, 64.247], ["M9", 208.440, 72.580], ["M9", 208.440, 80.913], ["M9", 216.840, 64.247], ["M9", 216.840, 72.580], ["M9", 216.840, 80.913], ["M9", 300.840, 64.247], ["M9", 300.840, 72.580], ["M9", 300.840, 80.913], ["M9", 309.240, 64.247], ["M9", 309.240, 72.580], ["M9", 309.240, 80.913], ["M9", 317.640, 64.247], ["M9", 317.640, 72.580], ["M9", 317.640, 80.913], ["M9", 51.240, 114.247], ["M9", 51.240, 122.580], ["M9", 51.240, 130.913], ["M9", 58.440, 114.247], ["M9", 58.440, 122.580], ["M9", 58.440, 130.913], ["M9", 66.840, 114.247], ["M9", 66.840, 122.580], ["M9", 66.840, 130.913], ["M9", 150.840, 114.247], ["M9", 150.840, 122.580], ["M9", 150.840, 130.913], ["M9", 159.240, 114.247], ["M9", 159.240, 122.580], ["M9", 159.240, 130.913], ["M9", 167.640, 114.247], ["M9", 167.640, 122.580], ["M9", 167.640, 130.913], ["M9", 250.440, 114.247], ["M9", 250.440, 122.580], ["M9", 250.440, 130.913], ["M9", 258.840, 114.247], ["M9", 258.840, 122.580], ["M9", 258.840, 130.913], ["M9", 267.240, 114.247], ["M9", 267.240, 122.580], ["M9", 267.240, 130.913], ["M9", 351.240, 114.247], ["M9", 351.240, 122.580], ["M9", 351.240, 130.913], ["M9", 358.440, 114.247], ["M9", 358.440, 122.580], ["M9", 358.440, 130.913], ["M9", 366.840, 114.247], ["M9", 366.840, 122.580], ["M9", 366.840, 130.913], ["M9", 0.840, 164.247], ["M9", 0.840, 172.580], ["M9", 0.840, 180.913], ["M9", 9.240, 164.247], ["M9", 9.240, 172.580], ["M9", 9.240, 180.913], ["M9", 17.640, 164.247], ["M9", 17.640, 172.580], ["M9", 17.640, 180.913], ["M9", 100.440, 164.247], ["M9", 100.440, 172.580], ["M9", 100.440, 180.913], ["M9", 108.840, 164.247], ["M9", 108.840, 172.580], ["M9", 108.840, 180.913], ["M9", 117.240, 164.247], ["M9", 117.240, 172.580], ["M9", 117.240, 180.913], ["M9", 201.240, 164.247], ["M9", 201.240, 172.580], ["M9", 201.240, 180.913], ["M9", 208.440, 164.247], ["M9", 208.440, 172.580], ["M9", 208.440, 180.913], ["M9", 216.840, 164.247], ["M9", 216.840, 172.580], ["M9", 216.840, 180.913], ["M9", 300.840, 164.247], ["M9", 300.840, 172.580], ["M9", 300.840, 180.913], ["M9", 309.240, 164.247], ["M9", 309.240, 172.580], ["M9", 309.240, 180.913], ["M9", 317.640, 164.247], ["M9", 317.640, 172.580], ["M9", 317.640, 180.913], ["M9", 51.240, 214.247], ["M9", 51.240, 222.580], ["M9", 51.240, 230.913], ["M9", 58.440, 214.247], ["M9", 58.440, 222.580], ["M9", 58.440, 230.913], ["M9", 66.840, 214.247], ["M9", 66.840, 222.580], ["M9", 66.840, 230.913], ["M9", 150.840, 214.247], ["M9", 150.840, 222.580], ["M9", 150.840, 230.913], ["M9", 159.240, 214.247], ["M9", 159.240, 222.580], ["M9", 159.240, 230.913], ["M9", 167.640, 214.247], ["M9", 167.640, 222.580], ["M9", 167.640, 230.913], ["M9", 250.440, 214.247], ["M9", 250.440, 222.580], ["M9", 250.440, 230.913], ["M9", 258.840, 214.247], ["M9", 258.840, 222.580], ["M9", 258.840, 230.913], ["M9", 267.240, 214.247], ["M9", 267.240, 222.580], ["M9", 267.240, 230.913], ["M9", 351.240, 214.247], ["M9", 351.240, 222.580], ["M9", 351.240, 230.913], ["M9", 358.440, 214.247], ["M9", 358.440, 222.580], ["M9", 358.440, 230.913], ["M9", 366.840, 214.247], ["M9", 366.840, 222.580], ["M9", 366.840, 230.913]]
