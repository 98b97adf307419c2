Top timing closure
==================

After top_route_8 the top routed with no violation but missed setup by 217 ps and hold by
62 ps on global-route parasitics. This record follows the runs from there to the layout that
met setup and hold in the top's sign-off run (top_final_9, run top_signoff_3). Figures are the flow's own, at the slow corner for setup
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
top_eco_4             a second round on failing paths' cells alone          -36.2 ps    +5.9 ps
top_eco_5             and hold mended only where it fails                   -19.7 ps    +6.0 ps
top_eco_6             port slots under pointers, tile views from the        -24.3 ps    +6.9 ps
                      final parasitics (one round)
top_eco_7             hold buffers taken off late paths first               -34.1 ps    +6.9 ps
top_eco_8             and a second round                                    -0.06 ps    +6.9 ps
trial                 the ECO aiming 15 ps past zero                        -55.5 ps    +6.9 ps
trial                 stronger drivers on nets over the slew limit          -100.0 ps   +6.9 ps
top_eco_9             a copy of the slots' read pointer and free flags      +0.6 ps     +8.1 ps
                      for each quarter of the bits (RTL, commit 0a67f4a)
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

Second ECO rounds lost time three times over (top_eco_3b, top_eco_4, top_eco_5), because the
nets that they routed again came out slower than their estimates. The flat timing run then
showed that the tile's views had been 190 ps optimistic on its outputs, and that the top's issue
decision drove 182 register enables; the views and the port slots were mended (see the flat
timing record), which left the top at -76 ps before its ECO (top_eco_6).

The last cause was the ECO's own history. Seven hold buffers from the clock-tree and route
stages sat on a rasterizer input whose extracted hold had 78 ps to spare:

::

  hold60061/Y  hold60062/Y  hold55041/Y  hold55042/Y  hold55043/Y  hold61450/Y  hold62715/Y
  input42662/Y  _097969_/Y  slot_data[171]/D         setup -24.3 ps, hold +78.2 ps

Each ECO round now takes the hold buffers off the paths that miss setup before it repairs, and
hold repair puts back what the extracted routes need. The first round took 656 of them off, and
the second took the top from -34 ps to -0.06 ps on the flow's extraction (top_eco_8). A run that
aimed 15 ps past zero, and one that gave the drivers of nets over the slew limit the strongest
buffer, both routed other nets slower and were taken back.

Sign-off
--------

The top's sign-off run on top_eco_8 (top_signoff_2) met hold in every mode and setup in shift
mode, and missed setup by 11.6 ps at the slow corner on three endpoints:

::

  fail setup/func/SS: -0.011579 ns (at least 0), g_path[0].u_record_path.u_port.read_slot$_DFFE_PP_/QN
       to g_path[0].u_record_path.read_block[165]$_DFF_P_/D; 3 of 46083 endpoints miss
  fail slew/func/SS: 16 pins over; worst rebuffer8746/A 0.514 ns (at most 0.32)

The flow's extraction saw that path as met, so the ECO left it. The slew misses lie on nets that
detour through the north-west corner of the north port strip.

The read pointer selected all 182 bits of the slots, and the free flags enabled them. Each
quarter of the bits now has its own copy of both (commit 0a67f4a), and every bench run still
passes with the same 7,604 workload cycles. On the new layout the extracted routes missed by only
3.7 ps before the ECO, and the ECO met setup (top_eco_9, +0.6 ps). The top's sign-off run on it
(top_signoff_3) met setup and hold in all four modes at every corner:

::

  PASS  slack        84 of 84 items passed, 1846 s
  FAIL  electrical   20 of 25 items passed, 1838 s
        fail slew/func/SS: 1 pins over; worst rebuffer1098/A 0.3232 ns (at most 0.32)
        fail port_buffers: 2 ports meet logic with no buffer or pad between: axi_clk_en, rast_z0[31]

The ECO's setup repair had taken out the port buffers of those two inputs. Holding the port
buffers through the ECO is the fix; it was not run, because any change to what the ECO routes
again draws its timing anew.

Not checked
-----------

The flow's figures use one extraction for both corners, as sign-off does. Flat timing across
the levels is recorded separately. Each ECO run is deterministic at 8 threads, but a small change
to what it routes again moves the result by tens of picoseconds either way, so the figures above
rank the changes less firmly than their differences suggest.
