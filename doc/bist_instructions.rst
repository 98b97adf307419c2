BIST and TAP instructions
=========================

The 32 record SRAMs of ``zcull`` (64 words of 64 bits each, four per tile) are tested by one
March C- controller in the top. It runs on every macro in parallel at the ``clk`` rate and
compares each read word with a comparator per macro, which sets a sticky fail bit. A run is
started through the IEEE 1149.1 TAP, and its result can be read through the TAP or over
AXI4-Lite. The figures below follow the Interface document, section TAP instructions and
Registers, and the RTL of the TAP and the BIST controller.

TAP instructions
----------------

The instruction register has 4 bits and loads IDCODE in Test-Logic-Reset, which ``trst_n`` or
five ``tck`` cycles with ``tms`` high will enter. Registers shift least significant bit first,
from ``tdi`` towards ``tdo``. ``tdo`` changes on the falling edge of ``tck`` and is sampled on the
rising edge.

=============  =====  ===========  ============================================================
instruction    code   DR length    function
=============  =====  ===========  ============================================================
IDCODE         0x1    32           0x1A7C_E0F1, the default of the parameter ``IDCODE``
SCAN_MODE      0x2    1            bit 0 is ``test_mode``, written at Update-DR, cleared in
                                   Test-Logic-Reset
BIST_RUN       0x3    1            Update-DR with bit 0 set requests a run
BIST_STATUS    0x4    34           done, pass and the fail bits, captured at Capture-DR
BYPASS         0xF    1            bypass, also selected by every other code
=============  =====  ===========  ============================================================

Capture-IR loads 0b0001, so the first four bits out of an instruction scan are 1, 0, 0, 0.

Running BIST
------------

A run needs ``clk`` running and ``rst_n`` released. A request made while ``rst_n`` is asserted is
lost, and one made during a run is ignored. ``trst_n`` asserted within three ``clk`` cycles after
the Update-DR of BIST_RUN (the falling ``tck`` edge in that state) may cancel the request; a run
already started goes on. A request made during save, restore, clear or the
clear after reset waits until that operation has finished. The rasterizer streams are held and
STATUS.busy is high from the request until the run has written its last word, and a COMMAND
written in that time is rejected. The run overwrites every record and leaves each at 0xFFFF, so
records that must be kept are saved first.

The sequence below starts in Test-Logic-Reset. Each ``tms`` and ``tdi`` value is applied for one
``tck`` cycle, and ``tdi`` is shown only where it matters. Commas separate the moves into the
Shift state, the shift itself and the moves back to Run-Test/Idle.

====  ======================  =================  ===============================================
step  tms                     tdi                effect
====  ======================  =================  ===============================================
1     0                                          Run-Test/Idle
2     1 1 0 0, 0 0 0 1, 1 0   1 1 0 0 in Shift   instruction BIST_RUN
3     1 0 0, 1, 1 0           1 in Shift         Update-DR requests the run
4     1 1 0 0, 0 0 0 1, 1 0   0 0 1 0 in Shift   instruction BIST_STATUS
5     1 0 0, 33 x 0 and 1,                       34 status bits on ``tdo``, done first
      1 0
====  ======================  =================  ===============================================

Step 5 is repeated until the done bit reads 1. The TAP synchronizes done to ``tck``, so done reaches
the TAP two rising edges of ``tck`` after it rises in the controller. ``tck`` must keep
running while the status is polled, which the scans themselves provide.

Status
------

Fail bit ``4*i+k`` belongs to macro ``u_rec_<i>_<k>``, which holds bits ``[64k+63:64k]`` of tile
``i``'s records (quad maxima ``4k`` to ``4k+3``). A fail bit is set by any read of its macro that
differs from the expected word, in any element, and is cleared when the next run starts its
first element. Pass is 1 when no fail bit is set at the end of the run. Done, pass and the fail
bits read 0 while a run is in progress, and from the assertion of ``rst_n`` until the first run
after it ends, through the TAP and over AXI4-Lite alike.

BIST_STATUS data register of the TAP:

=======  =========  ===========================================================================
bits     field      meaning
=======  =========  ===========================================================================
0        done       the last run has finished
1        pass       every macro passed (with done)
33:2     fail       fail bit of macro ``4*i+k`` at bit ``4*i+k+2``
=======  =========  ===========================================================================

AXI4-Lite registers:

======  ============  ======  =====  =======  ===================================================
offset  register      access  bits   field    meaning
======  ============  ======  =====  =======  ===================================================
0x018   BIST_STATUS   RO      0      done     the last run has finished
0x018   BIST_STATUS   RO      1      pass     every macro passed (with done)
0x018   BIST_STATUS   RO      2      running  a run is in progress
0x01C   BIST_FAIL     RO      31:0   fail     fail bit of macro ``4*i+k`` at bit ``4*i+k``
======  ============  ======  =====  =======  ===================================================

Unlike the TAP register, BIST_STATUS over AXI4-Lite also shows that a run is in progress.

Algorithm and run time
----------------------

Each element visits all 64 words. It reads one word per cycle and writes the word read in the
previous cycle, so an element takes 65 cycles. Reads compare every bit of the word with all zeros
or all ones.

=======  =========  ==========  ===============================================
element  order      operations  purpose
=======  =========  ==========  ===============================================
0        up         w0          March C-
1        up         r0, w1      March C-
2        up         r1, w0      March C-
3        down       r0, w1      March C-
4        down       r1, w0      March C-
5        up         r0          March C-
6        up         w1          leaves every record at 0xFFFF
=======  =========  ==========  ===============================================

A run takes 715 cycles of ``clk`` in the controller. It waits 256 cycles after done falls before
it clears the fail bits, so that a reader that has just seen done never captures them while they
change. The 7 elements then take 65 cycles each, and 4 more cycles let the last reads reach the
comparators. The request takes about 3 further cycles to cross from ``tck`` to ``clk`` and at
least 6 to pass the quiesce gate, more while blocks are in flight or an operation runs, and for
as long as a shader core holds ``sc_ready`` low with its quad buffers full. With idle streams done therefore rises about 725 cycles after Update-DR, which
is 0.5 us at 1.45 GHz.
