Top timing closure
==================

After top_route_8 the top routed with no violation but missed setup by 217 ps and hold by
62 ps on global-route parasitics. This record follows the runs from there to the layout that
the sign-off run of the top judged. Figures are the flow's own, at the slow corner for setup
and the fast corner for hold; the ECO rows are on extracted parasitics.

Runs
----

====================  ====================================================  ==========  =========
run                   change                                                setup       hold
====================  ====================================================  ==========  =========
top_route_8           as landed before                                      -217.4 ps   -61.7 ps
top_route_9a          tile views per corner, repair_design on global        stopped
                      routes
top_route_9           rst_n kept off u_done_sync in the test modes          -85.9 ps    +4.8 ps
top_eco_1             ECO with repair_design and repair_timing              -276.7 ps   +4.8 ps
top_eco_2             ECO with repair_timing alone                          -161.2 ps   +3.6 ps
trial                 the router's own routed-timing repair                 -123.2 ps   +6.7 ps
trial                 port strips fenced off in global placement            -167.8 ps   +4.9 ps
top_route_11          40 ps of useful skew in the tree, rst_n's bypass      stopped
                      paths left to the test modes
top_route_11b         chains end on a top flop, scan_out and scan_in        -84.6 ps    +1.1 ps
                      bounded by the shift budget
top_eco_3a            one ECO round on top_route_11b                        -9.6 ps     +5.9 ps
top_eco_3b            a second round sizing all cells again                 -63.3 ps    +5.9 ps
====================  ====================================================  ==========  =========

Causes and fixes
----------------

The first cause was the top's view of the tiles. Every corner read the tile's slow Liberty, so
hold at the fast corner saw the slow clock-to-output of the tiles. Each corner now reads the
tile's view of its own corner.

The second was rst_n. The flow timed it from the clock's source edge, as func mode does, but
with test_mode free its bypass paths reached every register's synchronous reset. Hold repair
then asked for the whole tree's latency on them (hold buffers in a chain of 20 on rst_n in
top_route_8), and setup for a 280 um path in 415 ps. In the test modes the tester drives rst_n
with clk, so capture mode now holds it high, as the tester does through at-speed capture, and
the flow leaves the bypass paths alone. The clear of u_done_sync from rst_n is left untimed in
the test modes, since BIST status is not read there.

Repair on global routes was the third. With repair_design after the global route the router
added 17,862 buffers against crosstalk on nets over the tiles, setup fell to -636 ps and the
incremental route overflowed (top_route_9a). In the ECO the same call split long nets with
small buffers placed together at one end:

::

  rebuffer48965/Y (BUFx4_ASAP7_75t_R)   45.7 fF  148.0 ps slew
  _085787_/B1 (AO32x2_ASAP7_75t_R)                 350.6 ps slew  113.7 ps wire

The ECO stage therefore repairs timing alone, on the extracted routes, with the unchanged
cells locked and only the touched nets routed again.

The port strips were the fourth. The placer put 216 to 313 of each north tile's 367 port
registers into the north strip, whose few horizontal tracks overflowed, so the routes of the
rasterizer inputs jogged along the strip on the lower metals. Fencing the strips off in global
placement (trial) moved the registers into the spine, but the tree then clocked the east
column 150 to 200 ps ahead of the mean and the layout left 376 router violations, so it was
taken back. The tree now may spend up to 40 ps of skew on paths that need it
(top_route_11), which brought the port registers closer to the mean arrival that their
budgets count from.

The sign-off run of top_eco_2 showed two more. In func mode scan_in was timed to the first
flop of each chain at 690 ps (612 ps short), and in shift mode each tile's scan_out reached
its port from the tile's lockup latch in half a shift cycle (428 ps short). scan_in is read
only in shift mode, so the at-speed modes hold it at 0, and each chain now ends on the last
flop of its top segment, which gives the port a whole shift cycle.

A second ECO round that sized all cells again lost 54 ps (top_eco_3b). Rounds after the
first now change the cells of failing paths alone.

Not checked
-----------

The flow's figures use one extraction for both corners, as sign-off does. Flat timing across
the levels is recorded separately.
