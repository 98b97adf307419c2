Timing views of both levels
===========================

The top's abstract and Liberty views are written like the tile's, one corner a session from the
final layout and its parasitics, with the functional mode's clocks and case analysis and no
drivers, loads, uncertainty or derates. Each view took 12 to 15 s. The slow view holds 1,797
setup and 1,797 hold arcs (one of each on a falling ``tck`` edge, from ``trst_n``), 1,606
clock-to-output arcs and ten combinational arcs, from ``s_axi_aresetn`` to the five AXI4-Lite
handshake outputs.

``scripts/check_views.py`` times every port of the top in OpenSTA twice at each corner: from
the final netlist with its parasitics, the kit's cells, the tile's views and the SRAM's view,
and from a wrapper around the view alone. Each port stands at its clock's edge on both sides,
with no driver or load, and its worst setup and hold slack are compared.

Runs
----

Both runs read the final layout of commit 4cf27b6, whose DEF is that of top_final_13, rebuilt
in a clean clone by CI. The CI run of commit 5f1d1c6, the first with this check, rebuilt the
same DEF and gave the figures of top_views_2 again, and its bad-view cases were caught.

===========  ===============================================  ========================================
run          change                                           result
===========  ===============================================  ========================================
top_views_1  first run                                        FAIL, 12 inputs timed on the netlist's
                                                              side only, at every corner
top_views_2  inputs that drive nothing written as untimed     PASS at all three corners
===========  ===============================================  ========================================

An earlier attempt searched the paths from and to each port in turn, which took 9.5 minutes a
corner, and wrote its slack so that no line could be read; the check failed on every line, as it
must. The runs above read each port's slack once timing is updated, about a minute for all three
corners at six sessions of two threads.

The twelve inputs of top_views_1 drive nothing inside the block (``s_axi_awaddr[1:0]``,
``s_axi_araddr[1:0]``, ``s_axi_awprot``, ``s_axi_arprot`` and ``s_axi_wdata[4:3]``). The timer
gave each of them a slack of 0 on the netlist's side and none on the view's. The check now
writes an input without loads as untimed, as it writes a port that no check reaches.

top_views_2, over the 5,230 setup and hold checks that both sides time at each corner:

=======  ===================  ====================
corner   view optimistic by   view pessimistic by
=======  ===================  ====================
slow     0.24 ps              19.18 ps
typical  0.20 ps              13.18 ps
fast     0.16 ps              11.83 ps
=======  ===================  ====================

The median difference is below 1 ps. The largest is 19.18 ps on hold at ``rast_dzdy[113]`` at
the slow corner. Most differences over 5 ps lie on the tile-memory read data
(``tm_rsp_rdata``), whose bits each reach registers in several record paths, and on hold at the
rasterizer's plane and coverage inputs. At ``rast_dzdy[113]`` the netlist has two hold
endpoints, slot registers of record path 3 at -251.40 and -195.51 ps, and no pairing of their
data and clock arrivals gives the view's -270.58 ps, read from its table at zero slew. The
record "Two timers compared" traces it to one cell on that path whose two inputs share a net:
the router's timer, which wrote the views, counts them as switching together, 18.7 ps faster
than OpenSTA, which times the netlist here. The other differences over 5 ps were not traced
one by one.

Bad views
---------

``make views-test`` (``tests/views/bad_input.py``) gave the check three bad views of the top, and
each was caught (a fourth, of the tile, is under "The tile's views"):

================  ================================================  ==================================
case              bad view                                          what the check reported
================  ================================================  ==================================
missing_view      the fast Liberty view left out                    missing input, FAIL
lef_pin_missing   ``rast_valid[0]`` under another name in the LEF   no pin ``rast_valid[0]``, and a
                                                                    pin that is no port, FAIL
optimistic_arc    the slow view's setup arc of ``rast_valid[0]``    setup 887.87 ps in the view
                  made 20 ps smaller                                against 867.78 ps, FAIL
================  ================================================  ==================================

The tile's views
----------------

``make views-check BLOCK=zcull_tile`` times the tile's 773 ports the same way, from its final
netlist and parasitics and from its views, with the tile's views constraints on the block's side
(its clock alone, no port held) and the same clock on the view's side. Run tile_views_1, on the
tile's final layout (files of commit d84d918) with the scripts of commit 719b57b, in 28 s:

=======  =============  ===================  ====================
corner   checks timed   view optimistic by   view pessimistic by
=======  =============  ===================  ====================
slow     1,546          0.23 ps              0.63 ps
typical  1,546          0.17 ps              0.53 ps
fast     1,546          0.14 ps              0.44 ps
=======  =============  ===================  ====================

The tile's views, which the top's sign-off reads, are within 0.63 ps of its netlist on every
port at every corner. ``make views-test`` adds a fourth bad view, the tile's slow view with the
setup arc of ``blk_valid`` made 20 ps smaller, and the check failed on it with that port's setup
(tile_optimistic_arc, caught).

Not checked
-----------

The views hold the functional mode only; the test modes' arcs are not written, and the scan
ports have none. The chip's own timing with these views, with its drivers, loads and the
two-cycle AXI4-Lite paths, is not run here. The SRAM's view is typical only, so every arc
through an SRAM is an estimate.
