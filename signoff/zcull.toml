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
scheme = "reset"
from = ["u_reset_ctrl.u_rst_sync.stage2"]
to = ["*u_done_sync.stage*"]
reason = "the core reset clears the BIST done synchronizer u_done_sync in tck asynchronously, so that BIST status reads 0 from the assertion of rst_n; bist_done is low when the clear releases, so both stages stay 0"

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
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops, lockup latches and chains are inserted and stitched in the layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the scan chains pass into the tiles and between clk and axi_clk flip-flops"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]", "tm_req_addr[0]", "tm_req_addr[1]", "tm_req_addr[2]", "tm_req_addr[3]", "tm_req_addr[4]"]
reason = "the slave answers every access OKAY, and tile memory is addressed in whole 32-byte records, so the low five address bits are 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[3]", "s_axi_wdata[4]"]
reason = "the slave ignores the protection bits and the byte offset of each address, and no register stores write data bits 3 and 4"

[power]
# [power] sources of zcull, written by flow/zcull/floorplan.tcl from the floorplan:
# bumps on a 50.0 um pitch, VDD and VSS alternating, each fed at points on the
# M9 straps of its net under its 25.0 um pad
sources.VDD = [["M9", 1.440, 8.380], ["M9", 1.440, 16.713], ["M9", 8.640, 8.380], ["M9", 8.640, 16.713], ["M9", 17.040, 8.380], ["M9", 17.040, 16.713], ["M9", 101.040, 8.380], ["M9", 101.040, 16.713], ["M9", 109.440, 8.380], ["M9", 109.440, 16.713], ["M9", 117.840, 8.380], ["M9", 117.840, 16.713], ["M9", 200.640, 8.380], ["M9", 200.640, 16.713], ["M9", 209.040, 8.380], ["M9", 209.040, 16.713], ["M9", 217.440, 8.380], ["M9", 217.440, 16.713], ["M9", 300.240, 8.380], ["M9", 300.240, 16.713], ["M9", 308.640, 8.380], ["M9", 308.640, 16.713], ["M9", 317.040, 8.380], ["M9", 317.040, 16.713], ["M9", 50.640, 50.047], ["M9", 50.640, 58.380], ["M9", 50.640, 66.713], ["M9", 59.040, 50.047], ["M9", 59.040, 58.380], ["M9", 59.040, 66.713], ["M9", 67.440, 50.047], ["M9", 67.440, 58.380], ["M9", 67.440, 66.713], ["M9", 150.240, 50.047], ["M9", 150.240, 58.380], ["M9", 150.240, 66.713], ["M9", 158.640, 50.047], ["M9", 158.640, 58.380], ["M9", 158.640, 66.713], ["M9", 167.040, 50.047], ["M9", 167.040, 58.380], ["M9", 167.040, 66.713], ["M9", 251.040, 50.047], ["M9", 251.040, 58.380], ["M9", 251.040, 66.713], ["M9", 259.440, 50.047], ["M9", 259.440, 58.380], ["M9", 259.440, 66.713], ["M9", 267.840, 50.047], ["M9", 267.840, 58.380], ["M9", 267.840, 66.713], ["M9", 350.640, 50.047], ["M9", 350.640, 58.380], ["M9", 350.640, 66.713], ["M9", 359.040, 50.047], ["M9", 359.040, 58.380], ["M9", 359.040, 66.713], ["M9", 367.440, 50.047], ["M9", 367.440, 58.380], ["M9", 367.440, 66.713], ["M9", 1.440, 100.047], ["M9", 1.440, 108.380], ["M9", 1.440, 116.713], ["M9", 8.640, 100.047], ["M9", 8.640, 108.380], ["M9", 8.640, 116.713], ["M9", 17.040, 100.047], ["M9", 17.040, 108.380], ["M9", 17.040, 116.713], ["M9", 101.040, 100.047], ["M9", 101.040, 108.380], ["M9", 101.040, 116.713], ["M9", 109.440, 100.047], ["M9", 109.440, 108.380], ["M9", 109.440, 116.713], ["M9", 117.840, 100.047], ["M9", 117.840, 108.380], ["M9", 117.840, 116.713], ["M9", 200.640, 100.047], ["M9", 200.640, 108.380], ["M9", 200.640, 116.713], ["M9", 209.040, 100.047], ["M9", 209.040, 108.380], ["M9", 209.040, 116.713], ["M9", 217.440, 100.047], ["M9", 217.440, 108.380], ["M9", 217.440, 116.713], ["M9", 300.240, 100.047], ["M9", 300.240, 108.380], ["M9", 300.240, 116.713], ["M9", 308.640, 100.047], ["M9", 308.640, 108.380], ["M9", 308.640, 116.713], ["M9", 317.040, 100.047], ["M9", 317.040, 108.380], ["M9", 317.040, 116.713], ["M9", 50.640, 150.047], ["M9", 50.640, 158.380], ["M9", 50.640, 166.713], ["M9", 59.040, 150.047], ["M9", 59.040, 158.380], ["M9", 59.040, 166.713], ["M9", 67.440, 150.047], ["M9", 67.440, 158.380], ["M9", 67.440, 166.713], ["M9", 150.240, 150.047], ["M9", 150.240, 158.380], ["M9", 150.240, 166.713], ["M9", 158.640, 150.047], ["M9", 158.640, 158.380], ["M9", 158.640, 166.713], ["M9", 167.040, 150.047], ["M9", 167.040, 158.380], ["M9", 167.040, 166.713], ["M9", 251.040, 150.047], ["M9", 251.040, 158.380], ["M9", 251.040, 166.713], ["M9", 259.440, 150.047], ["M9", 259.440, 158.380], ["M9", 259.440, 166.713], ["M9", 267.840, 150.047], ["M9", 267.840, 158.380], ["M9", 267.840, 166.713], ["M9", 350.640, 150.047], ["M9", 350.640, 158.380], ["M9", 350.640, 166.713], ["M9", 359.040, 150.047], ["M9", 359.040, 158.380], ["M9", 359.040, 166.713], ["M9", 367.440, 150.047], ["M9", 367.440, 158.380], ["M9", 367.440, 166.713], ["M9", 1.440, 200.047], ["M9", 1.440, 208.380], ["M9", 1.440, 216.713], ["M9", 8.640, 200.047], ["M9", 8.640, 208.380], ["M9", 8.640, 216.713], ["M9", 17.040, 200.047], ["M9", 17.040, 208.380], ["M9", 17.040, 216.713], ["M9", 101.040, 200.047], ["M9", 101.040, 208.380], ["M9", 101.040, 216.713], ["M9", 109.440, 200.047], ["M9", 109.440, 208.380], ["M9", 109.440, 216.713], ["M9", 117.840, 200.047], ["M9", 117.840, 208.380], ["M9", 117.840, 216.713], ["M9", 200.640, 200.047], ["M9", 200.640, 208.380], ["M9", 200.640, 216.713], ["M9", 209.040, 200.047], ["M9", 209.040, 208.380], ["M9", 209.040, 216.713], ["M9", 217.440, 200.047], ["M9", 217.440, 208.380], ["M9", 217.440, 216.713], ["M9", 300.240, 200.047], ["M9", 300.240, 208.380], ["M9", 300.240, 216.713], ["M9", 308.640, 200.047], ["M9", 308.640, 208.380], ["M9", 308.640, 216.713], ["M9", 317.040, 200.047], ["M9", 317.040, 208.380], ["M9", 317.040, 216.713], ["M9", 50.640, 250.047], ["M9", 50.640, 258.380], ["M9", 59.040, 250.047], ["M9", 59.040, 258.380], ["M9", 67.440, 250.047], ["M9", 67.440, 258.380], ["M9", 150.240, 250.047], ["M9", 150.240, 258.380], ["M9", 158.640, 250.047], ["M9", 158.640, 258.380], ["M9", 167.040, 250.047], ["M9", 167.040, 258.380], ["M9", 251.040, 250.047], ["M9", 251.040, 258.380], ["M9", 259.440, 250.047], ["M9", 259.440, 258.380], ["M9", 267.840, 250.047], ["M9", 267.840, 258.380], ["M9", 350.640, 250.047], ["M9", 350.640, 258.380], ["M9", 359.040, 250.047], ["M9", 359.040, 258.380], ["M9", 367.440, 250.047], ["M9", 367.440, 258.380]]
sources.VSS = [["M9", 51.240, 8.380], ["M9", 51.240, 16.713], ["M9", 58.440, 8.380], ["M9", 58.440, 16.713], ["M9", 66.840, 8.380], ["M9", 66.840, 16.713], ["M9", 150.840, 8.380], ["M9", 150.840, 16.713], ["M9", 159.240, 8.380], ["M9", 159.240, 16.713], ["M9", 167.640, 8.380], ["M9", 167.640, 16.713], ["M9", 250.440, 8.380], ["M9", 250.440, 16.713], ["M9", 258.840, 8.380], ["M9", 258.840, 16.713], ["M9", 267.240, 8.380], ["M9", 267.240, 16.713], ["M9", 351.240, 8.380], ["M9", 351.240, 16.713], ["M9", 358.440, 8.380], ["M9", 358.440, 16.713], ["M9", 366.840, 8.380], ["M9", 366.840, 16.713], ["M9", 0.840, 50.047], ["M9", 0.840, 58.380], ["M9", 0.840, 66.713], ["M9", 9.240, 50.047], ["M9", 9.240, 58.380], ["M9", 9.240, 66.713], ["M9", 17.640, 50.047], ["M9", 17.640, 58.380], ["M9", 17.640, 66.713], ["M9", 100.440, 50.047], ["M9", 100.440, 58.380], ["M9", 100.440, 66.713], ["M9", 108.840, 50.047], ["M9", 108.840, 58.380], ["M9", 108.840, 66.713], ["M9", 117.240, 50.047], ["M9", 117.240, 58.380], ["M9", 117.240, 66.713], ["M9", 201.240, 50.047], ["M9", 201.240, 58.380], ["M9", 201.240, 66.713], ["M9", 208.440, 50.047], ["M9", 208.440, 58.380], ["M9", 208.440, 66.713], ["M9", 216.840, 50.047], ["M9", 216.840, 58.380], ["M9", 216.840, 66.713], ["M9", 300.840, 50.047], ["M9", 300.840, 58.380], ["M9", 300.840, 66.713], ["M9", 309.240, 50.047], ["M9", 309.240, 58.380], ["M9", 309.240, 66.713], ["M9", 317.640, 50.047], ["M9", 317.640, 58.380], ["M9", 317.640, 66.713], ["M9", 51.240, 100.047], ["M9", 51.240, 108.380], ["M9", 51.240, 116.713], ["M9", 58.440, 100.047], ["M9", 58.440, 108.380], ["M9", 58.440, 116.713], ["M9", 66.840, 100.047], ["M9", 66.840, 108.380], ["M9", 66.840, 116.713], ["M9", 150.840, 100.047], ["M9", 150.840, 108.380], ["M9", 150.840, 116.713], ["M9", 159.240, 100.047], ["M9", 159.240, 108.380], ["M9", 159.240, 116.713], ["M9", 167.640, 100.047], ["M9", 167.640, 108.380], ["M9", 167.640, 116.713], ["M9", 250.440, 100.047], ["M9", 250.440, 108.380], ["M9", 250.440, 116.713], ["M9", 258.840, 100.047], ["M9", 258.840, 108.380], ["M9", 258.840, 116.713], ["M9", 267.240, 100.047], ["M9", 267.240, 108.380], ["M9", 267.240, 116.713], ["M9", 351.240, 100.047], ["M9", 351.240, 108.380], ["M9", 351.240, 116.713], ["M9", 358.440, 100.047], ["M9", 358.440, 108.380], ["M9", 358.440, 116.713], ["M9", 366.840, 100.047], ["M9", 366.840, 108.380], ["M9", 366.840, 116.713], ["M9", 0.840, 150.047], ["M9", 0.840, 158.380], ["M9", 0.840, 166.713], ["M9", 9.240, 150.047], ["M9", 9.240, 158.380], ["M9", 9.240, 166.713], ["M9", 17.640, 150.047], ["M9", 17.640, 158.380], ["M9", 17.640, 166.713], ["M9", 100.440, 150.047], ["M9", 100.440, 158.380], ["M9", 100.440, 166.713], ["M9", 108.840, 150.047], ["M9", 108.840, 158.380], ["M9", 108.840, 166.713], ["M9", 117.240, 150.047], ["M9", 117.240, 158.380], ["M9", 117.240, 166.713], ["M9", 201.240, 150.047], ["M9", 201.240, 158.380], ["M9", 201.240, 166.713], ["M9", 208.440, 150.047], ["M9", 208.440, 158.380], ["M9", 208.440, 166.713], ["M9", 216.840, 150.047], ["M9", 216.840, 158.380], ["M9", 216.840, 166.713], ["M9", 300.840, 150.047], ["M9", 300.840, 158.380], ["M9", 300.840, 166.713], ["M9", 309.240, 150.047], ["M9", 309.240, 158.380], ["M9", 309.240, 166.713], ["M9", 317.640, 150.047], ["M9", 317.640, 158.380], ["M9", 317.640, 166.713], ["M9", 51.240, 200.047], ["M9", 51.240, 208.380], ["M9", 51.240, 216.713], ["M9", 58.440, 200.047], ["M9", 58.440, 208.380], ["M9", 58.440, 216.713], ["M9", 66.840, 200.047], ["M9", 66.840, 208.380], ["M9", 66.840, 216.713], ["M9", 150.840, 200.047], ["M9", 150.840, 208.380], ["M9", 150.840, 216.713], ["M9", 159.240, 200.047], ["M9", 159.240, 208.380], ["M9", 159.240, 216.713], ["M9", 167.640, 200.047], ["M9", 167.640, 208.380], ["M9", 167.640, 216.713], ["M9", 250.440, 200.047], ["M9", 250.440, 208.380], ["M9", 250.440, 216.713], ["M9", 258.840, 200.047], ["M9", 258.840, 208.380], ["M9", 258.840, 216.713], ["M9", 267.240, 200.047], ["M9", 267.240, 208.380], ["M9", 267.240, 216.713], ["M9", 351.240, 200.047], ["M9", 351.240, 208.380], ["M9", 351.240, 216.713], ["M9", 358.440, 200.047], ["M9", 358.440, 208.380], ["M9", 358.440, 216.713], ["M9", 366.840, 200.047], ["M9", 366.840, 208.380], ["M9", 366.840, 216.713], ["M9", 0.840, 250.047], ["M9", 0.840, 258.380], ["M9", 9.240, 250.047], ["M9", 9.240, 258.380], ["M9", 17.640, 250.047], ["M9", 17.640, 258.380], ["M9", 100.440, 250.047], ["M9", 100.440, 258.380], ["M9", 108.840, 250.047], ["M9", 108.840, 258.380], ["M9", 117.240, 250.047], ["M9", 117.240, 258.380], ["M9", 201.240, 250.047], ["M9", 201.240, 258.380], ["M9", 208.440, 250.047], ["M9", 208.440, 258.380], ["M9", 216.840, 250.047], ["M9", 216.840, 258.380], ["M9", 300.840, 250.047], ["M9", 300.840, 258.380], ["M9", 309.240, 250.047], ["M9", 309.240, 258.380], ["M9", 317.640, 250.047], ["M9", 317.640, 258.380]]
