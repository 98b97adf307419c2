Top first layout
================

The top ``zcull`` was taken from its synthesized netlist (RTL still in progress, 65,329 cells
with the 8 tiles and 32 SRAMs) through floorplan, scan swap, placement with chain stitching
and clock tree, with the flow SDC ``constraints/zcull/flow.sdc``. Global routing overflows, so
the run stops there (see Top global route).

Floorplan
---------

The die is 368.064 x 245.160 um. Four tile columns of 80.784 um with 7.776 um channels take
346.464 um, a west margin of 5.184 um holds the TAP and clock entry, and an east column of
16.416 um the AXI slave, registers, save/restore engine and BIST controller. In y, a port strip
of 5.94 um, the south tiles (R0) at 5.94, the spine of 70.2 um, the north tiles (MX) at
157.68 and the north port strip.

=============  =========================================================================
item           placement
=============  =========================================================================
tiles          x = 5.184 + 88.56 i (column i = tile mod 4), y = 5.94 (4 to 7), 157.68 (0 to 3)
SRAM rows      y = 89.664 (south tiles) and 127.488 (north tiles), 2.16 um from the tiles
SRAM slots     tile x + 11.232, + 36.872, + 45.232, + 70.872: MY, R0, MY, R0
pair channels  17.28 um, rows of 16.2 um beside the halos, so every row piece gets taps
spine use      10,270 um2 of cells and taps on 18,272 um2 beside the SRAMs (56.2%)
=============  =========================================================================

Macro k of each tile takes the slot that follows the mean x of its record pins, which gives
slots 0 to 3 in order. The rasterizer pins of tiles i and i+4 stand over column i on M5 and M7,
the quad-stream pins likewise on the south edge, tile memory and AXI on the east edge on M4 and
M6, and scan, TAP, clock and reset on the west edge.

Chains
------

The top's 19,404 scan flops are dealt to the tile columns in order of x and within a column
by y, and each tile's share is cut into two serpentine segments. Every chain holds 4,502 or
4,503 flops (1,212 or 1,213 of the top's, 3,290 of the tile's), a spread of 0.02%. Chains 6 and
7 carry the AXI registers first, behind a lockup latch on ``axi_clk``. The table is written to
``build/zcull/place/reports/chain_table.rpt`` and the order to ``chain_order.rpt``.

The first stitching dealt flops to the nearest tile with room left. The shared logic at the
east end then spilled flop by flop across the die, and the lockup latch beside the last flop
of a segment lay up to 296 um from its tile's ``scan_in`` (-53 ps in func mode at 690 ps).
Dealing by column keeps each segment in one piece, and the latch now stands at the tile's pin.

Timing
------

======================  ========  ==========  ======  ======  ============  ======  ==========
run                     stage     WNS (ps)    TNS     hold    hold buffers  SLVT    cells
                                              (ns)    (ps)
======================  ========  ==========  ======  ======  ============  ======  ==========
top_place_1             place     -145.3      -402.1  -8.7    0%            8.3%    95,831
top_place_4             place     -28.2       -0.3    -8.3    0%            7.5%    97,235
top_cts_4               cts       -214.9      -4.0    +6.1    1.75%         7.1%    100,606
======================  ========  ==========  ======  ======  ============  ======  ==========

Setup at the slow corner with 5% derates and 20 ps of uncertainty, hold at the fast corner,
estimated wires. In top_place_1, 9,461 of the 9,751 failing ends started at ``scan_en``, which
that flow SDC timed at 690 ps; repair spent 8,526 buffers on them. The flow SDC now bounds
``scan_en`` by the shift budget, and top_place_4 misses only on ``rst_n`` (19 ends, -28 ps),
within the placement target of -35 ps.

Behind the tree the worst ends, by origin (func mode, ``constraints/zcull/func.sdc``):

=================================================  =========  ===============================
path                                               slack      origin
=================================================  =========  ===============================
``rst_n`` to the clears of ``u_rst_sync`` and      -215 ps    constraints
``u_tap.u_done_sync``
``rst_n`` to quad ``sc_valid``, AXI registers,     -90 ps     RTL: test-mode reset bypass
``tile_rst``
``sc_ready`` to ``u_quads``                        -53 ps     RTL: ready into pop and count
``u_quads.out_transfer`` to ``sc_*``               -43 ps     placement and clock latency
``tm_req_ready`` to ``u_record_ops``               -20 ps     RTL: ready into the state
``u_record_ops.record`` to ``tm_req_wdata``        -16 ps     RTL and placement
=================================================  =========  ===============================

The recovery paths of ``rst_n`` count the input from the reference pin of ``at_mean_arrival``,
about 380 ps of tree, which ``-ignore_clock_latency`` does not take off the input, and the
clear of the done synchronizer, which ``rst_n`` reaches through the core reset, is not bounded
as a crossing into ``tck``. The test-mode bypass of ``reset_ctrl`` is a mux whose select is held
by case analysis in func mode, but the timer still passes ``rst_n`` through the gate that
synthesis built, so ``rst_n`` reaches registers up to 350 um from its west pin in one cycle,
as it really does in capture mode. ``sc_ready`` and ``tm_req_ready`` steer the quad buffer and
the save/restore state directly. The 256-bit record register of ``record_ops`` sits between
the eight record paths and the east pins, so both of its sides are long. The quad buffers' paths
to the south pins cross a tile (98 um), and every port path pays 5% of 380 ps of latency.

Clock tree
----------

The tree has 11 levels and 1,603 buffers. At the slow corner the top's registers see 378 ps
on average (5% to 95% from 364 to 397 ps), and the tiles' clk pins 264 to 302 ps, which with
their own insertion of about 100 ps puts the tiles' port registers within 30 ps of the top's.
The SRAM clock pins leave the net while the tree is built and then hang on a buffer each, fed
from the level of the tree above the nearest driving register that gives the lead. At the
fast corner they lead their registers by 28 to 59 ps (40.6 ps on average). Before that, a
first try took only the leaf nets, because the walk up the tree stopped at nets of type CLOCK:
the SRAMs then trailed their registers by 36 ps and hold repair took 6.65% of the cell area,
against 1.75% now (3,061 hold buffers, half of them on scan inputs).

Faults met
----------

Placement regions for the per-tile counters and BIST comparators, the TAP and the east-end
logic were tried, because the placer pulls registers that are read far away towards their
readers (tile 0's counters sat at x = 316 um). The router treats every region as a fence
closed to other cells (GPL-9040), so the spine ran out of room (GPL-0301, 121%); no guidance is
used. Repair also took out ``u_bist_active_buf.u_buf``, which every mode's constraints name; the
fixed buffers and the divider's clock gate are now set dont_touch in the floorplan.

Not checked
-----------

No detailed route, extraction, flat timing or sign-off run beyond ``--early``, which passes on
the placed DEF (lock, placement, exceptions, constrained, sdc). The RTL changed between runs,
so top_place_1 and top_place_4 differ in their netlists as well as their constraints.
