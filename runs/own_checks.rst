Own checks on bad inputs
========================

The X check, the scan shift simulation and the equivalence check each pass on the final
layouts. ``make checks-test`` (``tests/checks/bad_inputs.py``) feeds each of them one bad input,
derived from the good one in ``build/checks/bad_inputs``, and passes only if the check then
fails with its own failure line. It is run by hand, outside CI, and takes about ten minutes.

=================  ==========================================  ========================================
case               bad input                                   what the check reported
=================  ==========================================  ========================================
xprop_unreset      the AXI4-Lite slave's ``aw_held`` flag      ``s_axi_awready`` unknown in all 600
                   without its reset                           samples after reset, XPROP FAIL; the
                                                               three runs from drawn start states pass
scan_broken        the tile's final netlist with the first     chain 1: 1,685 of 3,354 bits agree,
                   scan flop in the file shifting in a         SCAN FAIL
                   constant 0
equiv_changed      the tile's final netlist with the buffer    not equivalent, with a difference at
                   of one output port (``blk_credit``) drawn   ``blk_credit``, equiv FAIL
                   as an inverter
=================  ==========================================  ========================================

All three were caught on the final layouts of commit 418d704 (the tile's sign-off layout and
top_final_13), the equivalence case in about five minutes.

The first version of the equivalence case drew one OAI22 gate inside the tile as an AOI22. The
tool could not pair the registers that the gate feeds and gave no verdict within its share of
the 600 s budget, so the check failed, as it must on an undecided proof. That shows the check
fails, but not that it finds a difference, so the case now changes an output's buffer, where a
difference reaches a port directly.

Tile reset length
-----------------

The interface gives the tile's ``rst`` a minimum of one cycle. ``make tile-reset``
(``tests/tile_reset/``) runs the RTL of two tiles from drawn two-state start states: one runs
from its state with random inputs and then gets one cycle of ``rst``, the other is held in
``rst`` for the 10 cycles that the top gives in functional mode, and both are released at the
same edge. Both then take the same random blocks (a third of them on four positions, so that
blocks wait for each other's updates) and quad credits for 4,000 cycles, sent on credits as the
top sends them, and their credits, updates and quad transfers must agree in every cycle. A run
needs at least 500 updates and 1,000 quad transfers to be judged.

=====  =====  ======  =======  ==============  ==========
L      start  blocks  updates  quad transfers  mismatches
=====  =====  ======  =======  ==============  ==========
16     1      1,096   1,088    2,678           0
16     2      1,101   1,092    2,655           0
16     3      1,074   1,065    2,619           0
4      1      1,060   1,051    2,631           0
4      2      1,046   1,037    2,601           0
4      3      1,070   1,060    2,572           0
=====  =====  ======  =======  ==============  ==========

``make tile-reset-test`` runs the same six without the cycle of ``rst``, and each fails, from
the first cycle after the release on (5,736 to 6,352 mismatches a run). Both targets ran on the
frozen tile RTL, each in under a second for its six runs; CI runs both and ``make signoff`` the
first.
