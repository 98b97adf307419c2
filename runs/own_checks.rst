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
