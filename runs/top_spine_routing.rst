Top spine routing
=================

The top's first global route (top_route_4) overflowed by 260,498 tracks, nearly all of them
horizontal in the SRAM spine. Four changes followed, each from a cause read in the global
router's congestion report and its own account of the tightest areas. None of them closed
the route, and the top has no detailed route yet.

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
==============  ===========================================  =========  ==========  ========

The two trials were taken back, so the flow stands at top_route_6.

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

What remains is vertical, in the 7.8 um channels between the north tiles and at the north
edge::

  [WARNING GRT-1285] 841 nets must cross the edge of the area from (173.8, 179.6) to
  (182.4, 259.9) um, but at these settings the router counts 603 tracks across it
  M3  16315   M5  9171   M7  9478   (overflow by layer, top_route_6)

Placement had put about 840 of the record paths' rasterizer port registers into the north
port strip, beside their pins. Pins on M7 alone, and soft blockages that kept the registers in
the spine, did not move the figure, and the second cost 65 ps of setup and 90 ps of hold after
the clock tree. The nets that fill the channels are therefore not yet identified; a trace of
the nets across the channel edges of top_route_6 is the next step.

Not checked
-----------

Detailed routing, extraction and every sign-off check of the top's layout. IR drop on the
91.8 um spine is given by the run's own report under top_route_6 in the run table once run.
