Top spine routing
=================

The top's first global route (top_route_4) overflowed by 260,498 tracks, nearly all of them
horizontal in the SRAM spine. Six changes followed, each from a cause read in the global
router's congestion report and its own account of the tightest areas. The last one, which took
the rows out of the channels between the tiles, let the top route in detail with no router
violation (top_route_8), with timing still to be mended.

Runs
----

==============  ===========================================  =========  ==========  ========
run             change                                       overflow   CTS setup   CTS hold
==============  ===========================================  =========  ==========  ========
top_route_4     first layout                                 260,498    -214.9 ps   +6.1 ps
top_route_5     save reads on one chain, counters east        202,203    -2.6 ps     +6.3 ps
top_route_6     spine 70.2 to 91.8 um, M5 straps 2.16 um,    49,008     +1.0 ps     +6.1 ps
                M6 straps 5.4 um in the top
trial           north and south pins on M7 alone             52,256     -0.7 ps     +6.0 ps
trial           soft blockages over the port strips,         52,800     -64.1 ps    -90.5 ps
                routability-driven placement
trial           soft blockages over the channels between     41,349     -0.5 ps     +6.1 ps
                the tiles
top_route_8     rows and end cells taken out of the          15,383     +0.2 ps     +6.0 ps
                channels between the tiles                   (routed)
==============  ===========================================  =========  ==========  ========

The three trials were taken back or replaced, so the flow stands at top_route_8. Its detailed
route ended with no violation; its timing on global-route parasitics is -217 ps of setup and
-62 ps of hold.

Cause and fixes
---------------

The first route had 2,280 nets across the middle of the spine against about 1,250 horizontal
tracks: over the SRAM rows only M6 runs east and west, since the macros block M1 to M4. Most of
those nets were the eight 256-bit save read buses and the counters' 1,536 bits, all gathered
at the east end. The save reads now return on one chain along the spine and the counters sit
east on seven event bits a tile, which took the crossing in synthesis from 2,162 to 630 nets
(review row L1). The overflow fell by a quarter, and the clock tree run came within 3 ps.

The spine was still full: its 10,270 um2 of cells stood on 18,272 um2 of rows, and the top's
M5 and M6 straps, set at the tile's own pitches, took a quarter of those layers. A spine of
91.8 um and straps at twice the pitch in the top cut the overflow to 49,008, and setup met
after the clock tree. The die grew from 245.16 to 266.76 um in height.

What remained was vertical, in the 7.8 um channels between the north tiles and at the north
edge. The global router counted 841 nets through the channel between tiles 1 and 2 against
603 tracks, and the overflow by layer was M3 16,315, M5 9,171 and M7 9,478 (top_route_6).

Placement had put about 840 of the record paths' rasterizer port registers into the north
port strip, beside their pins. Pins on M7 alone, and soft blockages that kept the registers in
the spine, did not move the figure, and the second cost 65 ps of setup and 90 ps of hold after
the clock tree. A trace of the global routes through the channel between tiles 1 and 2 then
showed 1,955 nets with a guide there, 1,601 of them on M1: cells placed in the channel itself,
mostly repair buffers and the record paths' block registers. Soft blockages over the channels
left 770 nets there; removing the channels' row pieces (2,416) and their end and tap cells
(4,832) kept all cells out, and the route closed in detail.

The routed top misses timing on the rasterizer inputs, which now reach their port registers in
the spine 100 to 170 um from the pins through repair and hold buffers::

  -217.4  rast_dzdx -> g_path[*].u_record_path.u_port.head_data   buffers 309 ps  wire 139 ps
  -132.4  rast_cov  -> g_path[*].u_record_path.u_port.head_data
   -95.8  u_tap.test_mode_bit -> u_reset_ctrl.tile_rst (max delay)

These are for the ECO stage, which is not written yet.

Not checked
-----------

Extraction, the final stage, the GDS and every sign-off check of the top's layout. The router's
static IR estimate on top_route_8's placement is 2.36% VDD and 1.97% VSS at 74 mW a tile, over
the 2.0% share on VDD; taking the channel rows out removed their rails.
