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
