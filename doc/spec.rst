Euphrates-ZCULL specification
=============================

Overview
--------

Euphrates-ZCULL is the hierarchical early-depth cull unit of the GPU's pixel front end. It tests
every 8x8 pixel block from the rasterizer against a conservative depth record of the block's
position, drops the blocks and quads that are certainly hidden, and passes the surviving 2x2
quads to the shader cores. It is built in ASAP7 for 1.45 GHz at the slow corner.

The design has two levels. The top ``zcull`` holds the 32 record SRAMs, one record path per
tile, and the shared save/restore engine, BIST controller, TAP and AXI4-Lite register file. The
hardened tile ``zcull_tile`` is placed eight times, as ``u_tile0`` to ``u_tile7``. Tile i serves
shader core i, with its own rasterizer stream, its own 64 records and its own quad stream, and
the tiles never interact.

======================  ==================================================  ====================
level                   contents                                            cells (estimate)
======================  ==================================================  ====================
``zcull``               32 SRAMs, eight record paths, save/restore engine,  30,000
                        BIST, TAP, AXI4-Lite registers and counters
``zcull_tile``          ``coarse_test``, ``plane_eval``, ``quad_cull``,     36,000 at L = 16
                        ``update_merge``, ``recompactor``
======================  ==================================================  ====================

A block is taken by its record path, which reads the block's record from the SRAMs and sends
block and record to the tile. The tile classifies the block, tests its quads, sends the
survivors back to the top on their way to the shader core, and returns the updated record,
which the record path writes back. The ports, registers, culling rules and reset behaviour that
are visible from outside are specified in the Interface document. This document describes how
the design meets them.

Data formats
------------

A block is addressed by its 6-bit position in the 64x64-pixel bin. Its coverage is a 64-bit pixel
mask, and its quads are numbered ``qy*4+qx``. The depth plane is three 32-bit two's-complement
coefficients in 4.28 fixed point: the depth at the centre of pixel (0, 0) and the slopes per
pixel in x and y. Plane depths are formed exactly on 37 bits and clamped to [0, 1 - 2^-28] before
they are used, because ``z0`` may lie outside [0, 1) when pixel (0, 0) is not covered.

Depths are compared as 16-bit buckets, which are the top 16 fraction bits of the clamped depth. A
record holds sixteen 16-bit quad maxima. A maximum M promises that every visible depth in its
quad lies below (M+1)/65536, and a quad or block is culled only when the bucket of its minimum
is strictly greater than M. Truncation together with the strict comparison keeps every rounding
conservative, and the cleared maximum 0xFFFF never culls. The depth test is less-than.

Bit fields, culling rules and the bypass of a disabled tile are given in Interface, sections
Data formats and Culling rules.

Tile units
----------

The tile contains five units, which follow its input buffer.

=================  ==============================================================================
unit               function
=================  ==============================================================================
``coarse_test``    Takes the record's low and high bounds (the least and greatest of the sixteen
                   maxima) and the plane's extremes over the block, which lie at its corner
                   pixels. The block is culled when the bucket of the plane minimum is above the
                   record high, accepted whole when the bucket of the plane maximum is at or below
                   the record low, and straddling otherwise.
``plane_eval``     L lanes. Each lane gives the minimum and maximum of one quad over its four pixel
                   centres in one cycle, so a straddling block takes 16/L passes. L is a parameter
                   of ``zcull_tile`` and is 4, 8 or 16.
``quad_cull``      A quad survives when it is covered and the bucket of its minimum is at or below
                   its record maximum.
``update_merge``   Every surviving full quad takes the smaller of its old maximum and the bucket of
                   its plane maximum. Other maxima are unchanged. One update leaves the tile for
                   every block, in block order, with the changed flag and the block's class.
``recompactor``    Sends the surviving quads, lowest index first, up to four per transfer. Finding
                   the next four survivors and clearing them from the pending set takes one cycle.
=================  ==============================================================================

With L below 16 the lanes take an accepted block's full quads in ascending order, because only
those need a maximum for the update. A block with f full quads then needs ceil(f/L) passes,
which never exceeds the ceil(n/4) cycles that its n covered quads take to leave.

Blocks enter the tile on credits. The tile's input buffer holds 8 blocks, the top starts with 8
block credits, and the tile returns a credit (``blk_credit``) as each block leaves the buffer. A
credit spent at issue (edge 0 under Record loop) is back at the issue stage for edge 5 at the
earliest. The block reaches the tile's input register at edge 2 and leaves the buffer at edge 3,
and the credit passes the tile's and the top's port registers at edges 3 and 4. Eight credits
therefore let a tile that is never stalled take one block per cycle, with three to spare.

The quad stream is credited in the same way in the opposite direction. The top's quad buffer
holds 8 transfers per tile, the tile starts with 8 quad credits, and the top returns a credit
(``quad_credit``) each time the shader core takes a transfer. The tile never sends a transfer
without a credit, so no transfer is lost when the shader core stalls behind the registered
ports.

Throughput
----------

A tile's throughput depends only on the class of each block, as long as the shader core is
always ready and no position repeats within the record loop.

==========================================  ==========================
block                                       cycles
==========================================  ==========================
culled                                      1
accepted, n covered quads                   max(1, ceil(n/4))
straddling, s surviving quads               max(16/L, ceil(s/4))
bypassed, n covered quads                   max(1, ceil(n/4))
==========================================  ==========================

A culled block thus costs one cycle, and an accepted block that covers its whole area costs
four. A block at the position of a block still in the record loop waits at issue, as described
under Record loop.

The workload run of the testbench measures throughput on the slowest tile, from its first block
accepted to its last quad sent, and prints it as ``FIGURE throughput_pct N``, where N is 100
times the cycles stated above divided by the cycles measured. It must be at least 99.

Record loop
-----------

Every block must see the updates of all earlier blocks at its position on its tile, whatever
their spacing. The record path keeps this sequential order with a scoreboard and a three-way
forward. With registered ports on both sides, the loop for a block issued at edge 0 is:

=========  ====================================================================================
edge       event
=========  ====================================================================================
0          the SRAMs capture the read address (the block is issued)
1          top record register (SRAM data or a forwarded record)
2          tile input register
3 to 5     tile stages (coarse test, plane evaluation, quad cull, update merge)
6          tile update register
7          top update register
8          the SRAMs capture the write, and the write register captures the same record
=========  ====================================================================================

The loop takes 8 cycles for a block tested in one pass, against a limit of 10. A straddling
block that needs more than one pass returns its update 16/L - 1 cycles later.

The scoreboard holds one bit per position. The bit is set when a block is issued and cleared
when that block's update enters the top update register. A block whose bit is set waits at the
issue stage, and every cycle it waits counts as a hazard stall. Bypassed blocks pass the
scoreboard like any other block.

The top record register takes the record of a block issued at edge t from one of three sources:

- the top update register, when it holds an update to the same position. A waiting block is
  issued at the edge at which its predecessor's update enters that register (edge 7 for a
  predecessor issued at edge 0), so two blocks at one position are at least seven cycles apart.
- the write register, when it holds the record written to the same position at edge t. The
  SRAMs then capture the read and the write of one word at the same edge and return the old
  word.
- the SRAMs otherwise.

The write register closes the case given in Design review, R4. Block A at position 5 is issued
at edge 0 and block X at position 9 at edge 1. Block B at position 5 arrives later and is issued
at edge 8, when A's write is captured. At edge 9 the update register holds X's update and the
SRAMs return the word as it was before A's write, so without the write register no source would
hold A's record. The write register holds each written record for exactly one cycle. Because the
scoreboard allows one block per position in the loop, the update register and the write
register never hold the same position at once.

The ordering of the record path (issue, scoreboard, forwarding, write, and the save, restore,
clear and BIST accesses that share the SRAM ports) is model-checked cycle by cycle at two
positions and one tile by ``make model``. Its findings, and the decisions they required, are
recorded in this section once the model has run.

Tile enables
------------

Culling on tile i is enabled when CONTROL bit 0 (global enable) and bit 8+i (tile enable) are
both set. Both reset to 0, so every tile bypasses until software enables it. The enable is sampled
once per block, at issue, and travels with the block as ``blk_cull_en``. A block issued while
its enable is clear is bypassed. Every covered quad is forwarded to the shader core, the record
is returned unchanged with the class bypassed and the changed flag at 0, and the block counts in
blocks_in alone. A block taken on the rasterizer stream after the write response of a CONTROL
write is issued with the new value, and blocks already in flight keep the value they were
issued with.

Save, restore and clear
-----------------------

A write to COMMAND starts one operation on all 512 records. Save copies every record to tile
memory, restore loads every record from it, and clear writes 0xFFFF to every record. The record
of tile t at position p lies at byte address ``BASE + 32*(64*t + p)``, so the records occupy
16 KiB of tile memory.

Every operation passes the quiesce gate first. The gate drops ``rast_ready`` on every stream and
waits until every block already taken has been issued and its update written, which leaves every
scoreboard, tile input buffer and update pipeline empty. Quads already on their way to the shader
cores continue to flow during the operation. The operation then owns the SRAM ports through the
maintenance path of each record path. Save reads the records from the SRAMs and issues one
256-bit write request per record. Restore issues one read request per record, keeps at most 16
reads outstanding, and writes each response to the four macros that hold its record. Clear
writes all 64 words of all 32 macros at once in 64 cycles. The order of the requests is free.
When the last write has landed, the streams are released, STATUS.busy falls and STATUS.done is
set.

A BIST run uses the same gate. A BIST run requested during an operation waits for it to finish,
and a COMMAND write during a BIST run is rejected because STATUS.busy is high from the BIST
request until the run has cleared the records. A BIST request made while a run is in progress is
ignored.

Memories
--------

Each tile owns four ``fakeregfile_64x64`` macros (64 words of 64 bits, one read and one write
port), each behind the wrapper ``record_ram``. Macro k of tile i (``u_rec_i_k``) holds quads 4k
to 4k+3 of every record, which are record bits [64k+63:64k], and is addressed by block position.
Both clock pins (``rclk`` and ``wclk``) are on ``clk``. A read and a write of one word at the same
edge return the old word. The kit's Verilog model of the macro has the wrong ports, so the
project supplies its own model.

The kit gives the macro's timing at the typical corner only. Read data follows ``rclk`` by
218 ps, and the address, data and enable pins need 50 ps of setup and hold. The macros take a
10% derate at every corner (240 ps for the read), and every figure that rests on this model is
an estimate.

About 2,500 SRAM inputs (78 per macro) would miss the 50 ps hold by about 22 ps at the fast
corner and need about 5,000 hold buffers. The SRAM clock pins therefore hang on the clock tree
as an early branch, about 30 ps ahead of the channel registers that drive them at the fast
corner, which meets the hold with the registers' own clock-to-output delay. The write and address
paths pay the 30 ps out of a wide setup margin (690 - 30 - 50 - 20 = 590 ps, less the
clock-to-output delay, for about 40 um of wire), and the read path gains it.

The kit's Liberty charges 1.345 pJ per edge on each of the two clocks, about 7.8 mW per macro at
one read and one write per cycle and 250 mW for the 32 macros. Each SRAM counts 2 mW in this
design. The flow and the sign-off therefore read a run-time copy of that Liberty with its energy
tables removed, made by a committed script that states the reason, and the sign-off limits add
2 mW to each instance (64 mW in all).

Clocks
------

============  ==================================================  ===========  ====================
clock         source                                              period       modes
============  ==================================================  ===========  ====================
``clk``       port ``clk``                                        690 ps       func, capture, bist
``clk``       port ``clk``                                        5 ns         shift
``axi_clk``   clock gate on ``clk``, enabled by port               1380 ps      func, capture, bist
              ``axi_clk_en``
``tck``       port ``tck``, asynchronous to ``clk``               20 ns        every mode
============  ==================================================  ===========  ====================

``axi_clk_en`` is the chip's divide-by-two phase. It is high in the ``clk`` cycle before each
rising edge of the chip's AXI clock, so the block's ``axi_clk`` rises on every second ``clk``
edge, together with the AXI master's clock. The divider has no register and no reset of its own,
and ``axi_clk`` keeps running through ``rst_n``. In shift mode the gate is held open by
``scan_en``, so the AXI registers shift on ``clk``. The gate is placed at the east end of the
spine beside the AXI logic and the ``axi_clk_en`` pin. ``clk`` and ``axi_clk`` form one tree,
and paths between them are timed as synchronous. The AXI4-Lite ports are timed against
``axi_clk``.

Every crossing from ``tck`` to ``clk`` passes a two-flop synchronizer (``sync_cell``) or is held
data qualified by a synchronized flag. ``test_mode`` changes only while the core clock is
stopped, so its crossing is static.

Timing is closed with 20 ps of setup and 8 ps of hold uncertainty, and with 5% on-chip variation
early and late on cells and nets. Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold
at the slow and fast (FF, 0.77 V, 0 C) corners, in every mode.

The top's tree drives its own registers, the SRAM clock pins as the early branch above, and the
clock pins of the eight tiles. Each tile's clock pin is reached earlier by the tile's own
insertion delay, so that the port registers on both sides of every crossing between tile and top
are clocked together within the port-skew limit (about 30 ps of the mean).

Resets
------

The block has one reset per clock domain. No port accepts a transfer while the logic behind it
is in reset, and the ports' behaviour during and after each reset is given in Interface, section
Resets.

=================  ========================  ==================================================================
reset              minimum length            effect of this reset alone
=================  ========================  ==================================================================
``rst_n``          8 ``clk`` cycles          Tiles, record paths, credits, scoreboards, counters, BIST status and
                                             the save/restore engine return to idle, and an operation in progress
                                             is abandoned. All records are cleared before ``rast_ready`` rises.
                                             ``axi_clk`` keeps running, and the AXI registers keep their values.
``s_axi_aresetn``  4 ``axi_clk`` cycles      The AXI slave drops any transfer and resets CONTROL, BASE and
                                             STATUS.done and .rejected. Core traffic goes on, and every tile
                                             bypasses from the next block issued.
``trst_n``         one ``tck`` period        The TAP enters Test-Logic-Reset and ``test_mode`` falls. A BIST run
                                             already started goes on.
=================  ========================  ==================================================================

``rst_n`` is asserted asynchronously. It clears the synchronizer at once, and the registered
distribution puts the top's logic into reset at the next ``clk`` edge and the tiles' logic one or
two edges later, behind the tile's own registers. On release, the synchronizer's two stages and
the same registers delay the end by the same amounts, so every flip-flop of the domain is in
reset for at least as many cycles as ``rst_n`` was low, and all of them together for at least 6
of the 8 cycles. Each crossing between a tile and its record path (block, credit, update and quad
streams) has two register stages, so whatever was launched before the reset has arrived within
three cycles, while its receiver is still in reset. The maintenance path to the SRAMs is three
cycles deep and is cleared in the same way. ``clk`` must run while ``rst_n`` is low, because the
core flip-flops reset synchronously. In test mode the synchronizer is bypassed and the same
argument holds without its two stages.

``s_axi_aresetn`` is synchronous to ``axi_clk`` and is counted in its cycles, so ``axi_clk_en``
must keep running while it is low. Every handshake register of the slave is cleared at the first
edge that samples it, and the slave's outputs are gated by the reset port directly. A COMMAND or
counter-clear pulse launched at the last edge before the reset lasts one ``axi_clk`` cycle and
has been taken by the ``clk`` domain within it. Four cycles cover both with two to spare.

``trst_n`` clears every TAP flip-flop asynchronously, so it acts at once, and one ``tck`` period
is far longer than the clear pulse that the flip-flops need. The TAP has no pipeline to drain,
and its only crossing into ``clk`` (the BIST request) passes a synchronizer. TMS held high for
five ``tck`` cycles also resets the TAP. Neither ``trst_n`` nor ``rst_n`` starts a BIST run, and a
BIST request made while ``rst_n`` is asserted is lost.

Clear after reset
~~~~~~~~~~~~~~~~~

After every release of ``rst_n``, the save/restore engine writes 0xFFFF to all 64 words of all
32 macros at once, which takes 64 cycles. ``rast_ready`` stays low until the last write has
landed. STATUS.init and STATUS.busy read 1 while the ``clk`` domain is in reset and until the
clear ends, so a COMMAND write in that time is rejected, and the clear does not set STATUS.done. A BIST
request made during the clear waits for it to end.

The clear is needed because a reset can interrupt a BIST run or a restore. March C- leaves every
maximum at 0 before its final clear, and a half-finished restore leaves a mix of old and new
records, so blocks after the reset would be culled against records that no longer describe the
scene and visible pixels would be lost. The same clear gives defined records after power-up,
when the SRAMs hold arbitrary words.

Modes
-----

============  ==============  =============  ==================================================
mode          ``test_mode``   ``scan_en``    clocks
============  ==============  =============  ==================================================
func          0               0              ``clk`` 690 ps, ``axi_clk`` 1380 ps, ``tck`` 20 ns
shift         1               1              ``clk`` 5 ns, ``tck`` 20 ns
capture       1               0              as func (at-speed capture)
bist          0               0              as func, with the BIST controller driving every SRAM
============  ==============  =============  ==================================================

The top is signed off in all four modes and the tile in func, shift and capture. ``test_mode`` is
bit 0 of the TAP's SCAN_MODE register and leaves the TAP through the buffer instance
``u_test_mode_buf``, so every mode's constraints can set case analysis on a fixed pin. The BIST
controller's ``bist_active`` leaves through ``u_bist_active_buf`` and selects the BIST bus at
the SRAM muxes of the record paths. It is held at 0 in func only. In bist it is left free, so
that its own select paths to all 32 macros are timed at 690 ps. ``scan_en`` is a port. The
flow's constraints leave it free, so that repair sees the shift hold paths behind the clock
gates, and the sign-off modes hold it by case analysis.

Test
----

Scan
~~~~

Every ``clk`` and ``axi_clk`` flip-flop is a mux-D scan flip-flop. The reset synchronizers and
the TAP are not scanned, because the TAP holds ``test_mode`` while the chains shift. The top has
16 chains (``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``), and chains 2i and 2i+1 run
through tile i. Each starts with a segment of the top's flip-flops nearest tile i, in placement
order, then passes a lockup latch on the top's clock, then one of the tile's two chains, which
ends on a lockup latch on the tile's clock at the tile's ``scan_out``. A lockup latch also sits
wherever a top segment passes between ``clk`` and ``axi_clk`` flip-flops. The tile declares
``scan_en``, ``scan_in[1:0]`` and ``scan_out[1:0]`` in its RTL, and the chains are stitched in
the layout.

The tile's two chains differ by at most one flip-flop, and the top segments are cut so that every
chain lies within 2% of the longest. ``scan_out`` is gated by ``scan_en``, so it is constant
outside shift mode. The first stitched layout gives the chain lengths, which are listed in the
chain table.

TAP
~~~

The TAP follows IEEE 1149.1 and sits on the chip's TAP chain (``tck``, ``tms``, ``tdi``, ``tdo``,
``trst_n``). Its 4-bit instruction register selects BYPASS, IDCODE, SCAN_MODE, BIST_RUN or
BIST_STATUS, with the codes and register lengths given in Interface, section TAP instructions.
The IDCODE value is a parameter. The TAP has no boundary-scan register.

BIST
~~~~

One controller runs March C- (``{w0; up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); r0}``) on
all 32 macros in parallel at the core clock, with a comparator and a sticky fail bit per macro.
BIST_RUN passes the quiesce gate described under Save, restore and clear, so the streams are
held, the loop drains and any save, restore or clear finishes before the first March write. The run ends by
writing 0xFFFF to every word, and only then are the streams released. Done, pass and the 32 fail
bits are readable through BIST_STATUS on the TAP and through the AXI4-Lite registers BIST_STATUS
and BIST_FAIL. The BIST run of the testbench must pass on the routed netlist.

Floorplan
---------

The die holds two rows of four tiles around a horizontal SRAM spine. Tiles 0 to 3 form the north
row, west to east, in orientation MX, and tiles 4 to 7 the south row in R0, so that every tile's
port edge faces the spine. Channels between tiles are at most 8 um.

Each tile's four SRAMs stand in the spine under its record pins, as two facing pairs (MY beside
R0). The pins of each pair (on M4, on the macro's left edge in R0) face a shared channel, which
holds that pair's write registers, forwarding muxes and BIST comparators. The north tiles' SRAMs
form the north row of the spine, the south tiles' SRAMs the south row, and a logic band runs
between them. The tile's record pins are ordered by macro, so that record bits [64k+63:64k] lie
above macro k.

The tile's 774 pins lie on its north edge in its own frame, on M5 and M3. That is about 390 pins
per layer on a 79 um edge, one every 0.2 um or about four M5 tracks. The die's ports are placed
by interface:

======  ===========================================  =======
edge    interface                                    signals
======  ===========================================  =======
north   rasterizer (``rast_``)                       1,472
south   shader cores (``sc_``)                       480
east    tile memory (``tm_``), AXI4-Lite             662
        (``s_axi_``), ``axi_clk_en``
west    TAP, scan, ``clk``, ``rst_n``                40
======  ===========================================  =======

A strip of standard-cell rows about 5 um high along the north and south die edges holds the port
buffers. Rasterizer signals reach the spine on M7 over the north tiles, and the quad streams reach
the south edge on M7 over the south tiles. The east end of the spine holds the AXI4-Lite slave,
registers, save/restore engine and BIST controller, and the west end the TAP and the clock and
reset entry.

Tiles route on M1 to M6, with their supply pins on M6. The top routes signals up to M7, and M8
and M9 carry power. Bumps lie on a 50 um pitch, VDD and VSS alternating, so each bump feeds about
5,000 um2 of its rail, and the die has about 32 bumps. M9 is thin, so M8 and M9 form a dense mesh
under the bumps. The sign-off feeds each net only at its own bumps, as points spread over each
bump's pad on the M9 straps beneath it.

Budgets
-------

Sizes
~~~~~

A tile of 36,000 cells has about 4,500 um2 of cells with scan and repair (0.125 um2 per cell).
At 72% utilization that needs 6,250 um2, a square of 79 um. The first synthesis sets L, to the
value whose tile comes nearest 36,000 cells, and the tile's size then follows from its measured
area at 72%.

The macro is 8.36 um wide and 28 um high. The spine holds two macro rows and a logic band of
about 14 um, so it is 2 x 28 + 14 = 70 um high. Under each 79 um tile the four macros take
4 x 8.36 = 33.4 um, which leaves room for the two pair channels. Outside the macros
(32 x 234 um2 = 7,490 um2) the spine offers about 16,300 um2 for the top's 30,000 cells, about
4,000 um2, so it is about a quarter full and its height is set by the macro rows, not by its
logic.

The die is then 4 x 79 + 3 x 8 = 340 um wide and 2 x 79 + 70 + 2 x 5 = 238 um high, about
340 x 240 um. The first placement fixes the die from the measured tile and spine.

Record loop
~~~~~~~~~~~

The two cycles between the planned loop and its limit let the tile grow from four to six cycles
between its input and update registers. The SRAM read path has 690 - 240 - 20 = 430 ps, less the
register setup, for the three-way forward mux and the wire to the top record register. The first synthesis
sets the number of tile stages, and the table under Record loop is then updated.

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times peak load, which is 3% / 1.25 = 2.4% at peak. The drops of
the two levels add, so the limit is shared out as 2.0% in the top and 0.4% in the tile. The top
carries the whole die's current from the bumps through M9 and M8 and down the via stack. The tile
takes its supply on M6 from the mesh directly above it, with short paths to its rows. Peak load is
the workload run with every tile fed straddling blocks back to back, and each SRAM counts 2 mW.
The first IR run on the placed floorplan confirms the split.

Port budgets
~~~~~~~~~~~~

Budgets give the delay outside the block, counted from the mean clock arrival at the port
registers. The block keeps the rest of the period, less the 20 ps setup uncertainty.

==========================================  =======================  ========================
ports                                       outside                  left inside
==========================================  =======================  ========================
rasterizer (``rast_``)                      275 ps of 690            395 ps
shader cores (``sc_``)                      345 ps of 690            325 ps
tile memory (``tm_``)                       310 ps of 690            360 ps
AXI4-Lite (``s_axi_``)                      550 ps of 1380           810 ps
``axi_clk_en`` and other ``clk`` ports      275 ps of 690            395 ps
TAP                                         8 ns of 20 ns            12 ns (2 ns for ``tdo``)
every port but the TAP, shift mode          2 ns of 5 ns             2.98 ns
==========================================  =======================  ========================

``tdo`` changes on the falling edge of ``tck``, which leaves it 2 ns. Port drivers are
``BUFx4_ASAP7_75t_R`` and output loads are 4 fF. The rasterizer and shader-core paths each cross
about 85 um (a 5 um port strip and a 79 um tile) between the die edge and the spine. At the slow
corner that costs about 80 ps of clock-to-output delay and about 40 ps for the buffered M7 wire
(about 1.1 kohm and 12.5 fF), well inside both budgets.

Every tile port is registered in the tile and again in the top, so each crossing between them
has one full cycle of 690 - 20 = 670 ps. The top's side is a register in the spine channel, up to
about 40 um of M5 and M6 to the tile's pin with one buffer (about 60 ps), and the skew of the two
port registers against the mean (up to 30 ps). At the slow corner that is about 80 + 60 + 30 = 170 ps. It is
given 300 ps, and the tile keeps 370 ps for its own pin buffer, wire and setup.

================================================  =================  ============  ============
tile ports                                        modes              input delay   output delay
================================================  =================  ============  ============
``rst``, ``blk_``, ``quad_credit``, ``scan_en``   func, capture      0 to 300 ps
``blk_credit``, ``upd_``, ``quad_``               func, capture                    0 to 300 ps
every port but ``clk``                            shift              0 to 2.0 ns   0 to 2.0 ns
================================================  =================  ============  ============

The minimum of 0 gives the tile no credit for the top's clock-to-output delay (about 35 ps at the
fast corner), so the flat timing keeps that much hold margin at every crossing. Even a hold buffer
on each of the tile's 440 block inputs would cost about 1% of its area. Flat timing across both
levels checks that the two sides together meet the cycle.

Targets
~~~~~~~

At each level and over the chip, SLVT cells are at most 25% of all cells and hold buffers take
under 7% of the cell area. Every mode closes setup and hold at the corners given under Clocks.
