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

======================  ==================================================  ========  ================
level                   contents                                            planned   synthesized
                                                                            cells     cells
======================  ==================================================  ========  ================
``zcull``               32 SRAMs, eight record paths, save/restore engine,  30,000    63,000 to 65,000
                        BIST, TAP, AXI4-Lite registers and counters
``zcull_tile``          ``coarse_test``, ``plane_eval``, ``quad_cull``,     36,000    22,889 (L = 16)
                        ``update_merge``, ``recompactor``
======================  ==================================================  ========  ================

A block is taken by its record path, which reads the block's record from the SRAMs and sends
block and record to the tile. The tile classifies the block, tests its quads, sends the
survivors back to the top on their way to the shader core, and returns the updated record,
which the record path writes back. The ports, registers, culling rules and reset behaviour that
are visible from outside are specified in the Interface document. This document describes how
the design meets them, and what the layouts built so far have measured.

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
                   centres in one cycle. L is a parameter of ``zcull_tile`` and is 4, 8 or 16. The
                   tile is built at L = 16, so every block is tested in one pass.
``quad_cull``      A quad survives when it is covered and the bucket of its minimum is at or below
                   its record maximum.
``update_merge``   Every surviving full quad takes the smaller of its old maximum and the bucket of
                   its plane maximum. Other maxima are unchanged. One update leaves the tile for
                   every block, in block order, with the changed flag and the block's class.
``recompactor``    Sends the surviving quads, lowest index first, up to four per transfer. Finding
                   the next four survivors and clearing them from the pending set takes one cycle.
=================  ==============================================================================

With L below 16 the quads are tested in 16/L lane groups (quads 0 to L-1, L to 2L-1 and so on),
one pass per group that holds a quad to test. A straddling block needs every group with a
covered quad, and an accepted block every group with a full quad, because only full quads
update a maximum. An accepted block whose full quads fall in more than one group therefore takes
more passes than its ceil(n/4) quad transfers, and the throughput stated for accepted blocks
holds only at L = 16. The smaller settings also add a class register and a pass register ahead
of the lanes, with hold enables on the stages before them. They are kept as parameter values but
were not laid out (see Budgets, section Sizes).

Blocks enter the tile on credits. The tile's input buffer holds 8 blocks, the top starts with 8
block credits, and the tile returns a credit (``blk_credit``) as each block leaves the buffer
head. A credit spent at issue (edge 0 under Record loop) passes the tile's ``blk_credit``
register at edge 4 and the top's credit register at edge 5, and the credit counter counts it
again at edge 6, so it can serve an issue at edge 7. Seven credits would keep a tile that is never
stalled at one block per cycle, and the eighth is spare.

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

The table holds at L = 16. At L below 16 a block takes one pass per lane group that holds a
covered quad, or for an accepted block a full quad (see Tile units). With P such groups, at most
16/L, a straddling block takes max(1, P, ceil(s/4)) cycles and an accepted block
max(1, ceil(n/4), P).

A culled block thus costs one cycle, and an accepted block that covers its whole area costs
four. A block at the position of a block still in the record loop waits at issue, as described
under Record loop.

The workload run of the testbench measures throughput on the slowest tile, from its first block
accepted to its last quad sent, and prints it as ``FIGURE throughput_pct N``, where N is 100
times the cycles stated above divided by the cycles measured. It must be at least 99. The rates
run prints the same ratio for each class and fails below 97.

==============================  ========  ===========================================
figure                          result    run
==============================  ========  ===========================================
``throughput_pct``              99.9      workload, in the tile's sign-off
culled, accepted, straddling    100       rates, each class and the partial and
                                          sparse accepted blocks
==============================  ========  ===========================================

Record loop
-----------

Every block must see the updates of all earlier blocks at its position on its tile, whatever
their spacing. The record path keeps this sequential order with a scoreboard and a three-way
forward. With registered ports on both sides, the loop for a block issued at edge 0 is:

=====  ===========================================================  ===========================
edge   top                                                          tile
=====  ===========================================================  ===========================
0      issue: the SRAMs capture the read address, the scoreboard
       bit is set, a credit is taken and the enables are sampled
1      top record register (SRAM data or a forwarded record)
2                                                                   input register
3                                                                   buffer head
4                                                                   setup register and
                                                                    ``blk_credit`` register
5      credit register                                              lane register
6      the credit counter counts the returned credit                update register
7      top update register, and the scoreboard bit is cleared
8      the SRAMs capture the write, and the write register
       captures the same record
=====  ===========================================================  ===========================

The setup register holds the plane's column and row sums, the lane register the sixteen quad
minima and maxima, and the coarse test, quad cull and update merge lie between the lane register
and the update register. The loop takes 8 cycles against the limit of 10, and the tile's first
quad transfer for the block leaves its port register at edge 8.

The scoreboard holds one bit per position. The bit is set when a block is issued. It is cleared
from the tile's update port (``upd_valid`` and ``upd_pos``) at the edge at which that update
enters the top update register, and a set and a clear of one bit at one edge leave it set. A
block whose bit is set waits at the issue stage, and every cycle it waits counts as a hazard
stall. Bypassed blocks pass the scoreboard like any other block. A waiting block compares its
position with the tile's update port and issues at the edge at which its predecessor's update
enters the top update register (edge 7 for a predecessor issued at edge 0). A dependent pair
taken back to back therefore issues 7 cycles apart with 6 hazard stalls, and the order run of
the testbench measures ``pair_hazard_stalls`` 6.

The top record register takes the record of a block issued at edge t from one of three sources:

- the top update register, when it holds an update to the same position that entered it at
  edge t.
- the write register, when it holds the record written to the same position at edge t. The
  SRAMs then capture the read and the write of one word at the same edge and return the old
  word.
- the SRAMs otherwise.

Each source matches only while its valid bit is set, that is in the cycle after it captured an
update or a write. A register that kept its last record without a valid bit would offer a stale
update after a restore or clear had rewritten the position. Because the scoreboard allows one
block per position in the loop, at most one source matches in any cycle.

The write register closes the case given in Design review, R4. Block A at position 5 is issued
at edge 0 and block X at position 9 at edge 1. Block B at position 5 arrives later and is issued
at edge 8, when A's write is captured. At edge 9 the update register holds X's update and the
SRAMs return the word as it was before A's write, so without the write register no source would
hold A's record. The write register holds each written record for exactly one cycle.

Model findings
~~~~~~~~~~~~~~

The ordering of the record path (issue, scoreboard, forwarding, write, and the save, restore,
clear and BIST accesses that share the SRAM ports) was model-checked before its RTL was written,
with a cycle-by-cycle model of one tile at two positions and a message model without timing.
``make model`` runs both, and every run listed in Record path models, section Results, gives its
expected result. The models fixed these rules, which the RTL follows:

- The scoreboard bit is cleared from the tile's update port, at the edge at which the update
  enters the top update register. Clearing it from the top update register, one edge later, is
  also correct, but costs one more cycle per dependent block and leaves the update register
  source unused.
- A set and a clear of one scoreboard bit at one edge leave it set.
- A forward source matches only while its valid bit is set.
- Blocks enter the tile on credits (see Tile units), and a credit that arrives in the cycle of an
  issue decision is not used by that decision.
- The quiesce gate registers ``hold`` once in each record path, waits two cycles before it reads
  ``path_idle``, and releases ``hold`` at the edge after the last maintenance request (see Save,
  restore and clear).
- BIST requests and COMMAND writes are ordered by the save/restore engine, which rejects a
  command that reaches it while a BIST run is requested or running, and the SRAM ports change
  owner only after the last access of the previous owner has landed.

Each rule was broken once in a copy of the model, and each such run failed with the expected
counterexample. Every counterexample is now a directed case of the testbench.

====  ===============================  =========================================  =================
case  rule broken                      failure                                    testbench run
====  ===============================  =========================================  =================
C1    no write register (R4)           a block misses the previous update         order
C2    scoreboard clear wins            two blocks of one position in flight       order
C3    forward without the valid bit    a block misses the restored record         saverestore
C4    ready instead of credits (R3)    a block is lost at the full input buffer   backpressure
C5    no wait for idle (R8)            a maintenance access with a block in       saverestore, bist
                                       flight
C6    one-cycle wait after ``hold``    as C5                                      saverestore, bist
C7    ``hold`` released early          as C5                                      saverestore, bist
C8    handover without acknowledge     BIST takes the SRAMs from the              resets
                                       save/restore engine
C9    no reject during BIST            a command reaches a busy save/restore      resets, bist
                                       engine
C10   busy from status only            as C9                                      resets,
                                                                                  saverestore
====  ===============================  =========================================  =================

The models leave out a good deal. They have one tile and two positions, and a record is a number
that the tile's update changes, so the tile's tests, classes, culling enable, quad stream and
counters are not modelled. Backpressure from the shader core is a stall of the tile's input
buffer, which holds one or two blocks in the models and eight in the design, and the tile never
stalls between its stages. Save, restore, clear, the clear after reset and March C- are one
owner of the SRAM ports that makes two accesses of its choice, the tile memory is not modelled,
and the BIST bus is taken to have the latency of the maintenance bus. Resets other than the
start, the AXI4-Lite and TAP clock domains and concurrent requests are left out, and the message
model checks order, ownership and progress but no cycle counts. The loop model returns a credit
one cycle earlier than the built tile, which registers ``blk_credit`` as the block leaves its
buffer head. A later credit only delays issue, so none of the checked orders depends on it.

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
of tile t at position p lies at byte address ``BASE + 32*(64*t + p)`` modulo 2^32, so the
records occupy 16 KiB of tile memory.

Every operation passes the quiesce gate first. The gate drops ``rast_ready`` on every stream and
waits until every block already taken has been issued and its update written, which leaves every
scoreboard, tile input buffer and update pipeline empty. Quads already on their way to the shader
cores continue to flow during the operation. The operation then owns the SRAM ports through the
maintenance path of each record path. Save reads the records from the SRAMs and issues one 256-bit
write request per record. Restore issues one read request per record, keeps at most 16 reads
outstanding, and writes each response to the four macros that hold its record. Clear writes all 64
words of all 32 macros at once in 64 cycles. Save sends one record every 7 cycles and restore one
read request every second cycle, so with idle streams and a tile memory that takes every request
at once, a save takes about 3,600 cycles (2.5 us) from the edge at which its command takes effect
to the fall of STATUS.busy, and a restore about 1,035 cycles plus the read latency (0.7 us) while
reads return within about 28 cycles. With a longer latency the 16 outstanding reads set the pace,
about 32 x (latency + 4) cycles. The order of the requests is free. When the last write has
landed, the streams are released, STATUS.busy falls and STATUS.done is set.

The save/restore engine drives ``hold`` to every record path, which registers it once and drops
``rast_ready`` while its copy is high. Blocks already taken keep issuing. ``path_idle`` is a
register in each record path, set when its two port slots, scoreboard and top update register
are empty and its credit counter is full.

======  ===========================================================================================
cycle   event
======  ===========================================================================================
h       ``hold`` is high
h+1     ``rast_ready`` is low, and the last block can have been taken at edge h+1
h+2     the engine may use ``path_idle`` from this cycle on
s       the engine owns the SRAM ports from the edge after the first cycle in which it sees
        ``path_idle`` high on every record path
t       a maintenance request in cycle t is registered at edge t+1 and reaches the SRAMs at edge t+2
l+1     ``hold`` falls at the edge after cycle l of the last maintenance request
l+3     the first block can be taken, and it issues at edge l+4 at the earliest
======  ===========================================================================================

Any further register on ``hold`` or on ``path_idle`` adds one cycle to the wait before h+2. The
release has one cycle of margin, because releasing ``hold`` at edge l also passes the model.

A BIST run uses the same gate. A BIST run requested during an operation waits for it to finish,
with the streams held between the two, and a COMMAND write during a BIST run is rejected because
STATUS.busy is high from the BIST request until the run has cleared the records. The register
file cannot see a BIST request in time to reject a command written in the same cycles, so the
save/restore engine rejects a command that reaches it while a BIST run is requested or running,
and reports the rejection, which sets STATUS.rejected. A BIST request made while a run is
requested or in progress is ignored. The SRAM ports pass from the engine to the BIST controller
only after the engine's last access has reached the SRAMs and its select has fallen at the
record paths. The BIST controller releases them only after its last write has landed and
``bist_active`` is low, and ``hold`` then falls under the rule above.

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
10% derate at every corner (240 ps for the read). Every figure that rests on this model is an
estimate: the SRAM read path, the top's timing at the SRAM pins and the macros' power.

About 2,500 SRAM inputs (78 per macro) would miss the 50 ps hold by about 22 ps at the fast
corner and need about 5,000 hold buffers. The SRAM clock pins therefore hang on the clock tree
as an early branch, ahead of the channel registers that drive them, which meets the hold with the
registers' own clock-to-output delay. The write and address paths pay the lead out of a wide
setup margin (690 - 30 - 50 - 20 = 590 ps for a 30 ps lead, less the clock-to-output delay, for
about 40 um of wire), and the read path gains it. Each SRAM clock pin is taken off the net while
the tree is built and then hung on a separate buffer, fed from the level of the tree above the
nearest register that drives the macro. In top_cts_4 the pins lead their registers by 28 to 59 ps
at the fast corner (40.6 ps on average), and hold repair takes 1.75% of the top's cell area.
When the pins hung on the leaf nets they trailed their registers by 36 ps, and hold repair took
6.65%. Both figures are estimates.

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
are clocked together within the port-skew limit (about 30 ps of the mean). In top_cts_4 the tree
has 11 levels and 1,603 buffers. At the slow corner the top's registers see 378 ps on average
(364 to 397 ps from 5% to 95%), and the tiles' clock pins 264 to 302 ps, ahead of the tile's
insertion of about 100 ps in its timing view. Flat timing of the final layout (see Flat timing)
puts the port registers on the two sides of a crossing up to 78 ps apart at the slow corner (top_flat_13).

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
argument holds without its two stages. One cycle of the tile's ``rst`` resets the tile: its two
input valids are cleared by ``rst`` itself and every other control register by its registered
copy, so the top's longer reset leaves the tile in the same state (``make tile-reset``).

``s_axi_aresetn`` is synchronous to ``axi_clk`` and is counted in its cycles, so ``axi_clk_en``
must keep running while it is low. Every handshake register of the slave is cleared at the first
edge that samples it, and the slave's outputs are gated by the reset port directly. A COMMAND or
counter-clear pulse launched at the last edge before the reset lasts one ``axi_clk`` cycle and
has been taken by the ``clk`` domain within it. Four cycles cover both with two to spare.

``trst_n`` clears every TAP flip-flop asynchronously, so it acts at once, and one ``tck`` period
is far longer than the clear pulse that the flip-flops need. The TAP has no pipeline to drain,
and its only crossing into ``clk`` (the BIST request) passes a synchronizer, which ``trst_n``
also clears, so a request less than three ``clk`` cycles old can be lost. TMS held high for
five ``tck`` cycles also resets the TAP. Neither ``trst_n`` nor ``rst_n`` starts a BIST run, and a
BIST request made while ``rst_n`` is asserted is lost.

Clear after reset
~~~~~~~~~~~~~~~~~

After every release of ``rst_n``, the save/restore engine writes 0xFFFF to all 64 words of all 32
macros at once, which takes 64 cycles. ``rast_ready`` stays low until the last write has landed.
STATUS.init and STATUS.busy read 1 while the ``clk`` domain is in reset and until the clear ends,
so a COMMAND write in that time is rejected, and the clear does not set STATUS.done. A BIST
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

The top's sign-off covers all four modes, and the tile's covers func, shift and capture.
``test_mode`` is bit 0 of the TAP's SCAN_MODE register and leaves the TAP through the buffer
instance ``u_test_mode_buf``, so every mode's constraints can set case analysis on a fixed pin.
The BIST controller's ``bist_active`` leaves through ``u_bist_active_buf`` and selects the BIST
bus at the SRAM muxes of the record paths. It is held at 0 in func only. In bist it is left free,
so that its own select paths to all 32 macros are timed at 690 ps. ``scan_en`` is a port. The
flow's constraints leave it free, so that repair sees the shift hold paths behind the clock
gates, and the sign-off modes hold it by case analysis.

Test
----

Scan
~~~~

Every ``clk`` and ``axi_clk`` flip-flop is a mux-D scan flip-flop. The reset synchronizers and
the TAP are not scanned, because the TAP holds ``test_mode`` while the chains shift. The top has
16 chains (``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``), and chains 2i and 2i+1 run
through tile i. Each starts with a segment of the top's flip-flops, then passes a lockup latch on
the top's clock at the tile's ``scan_in``, then one of the tile's two chains, which ends on a
lockup latch on the tile's clock at the tile's ``scan_out``, and ends on the last flip-flop of
its top segment, which drives the chain's ``scan_out`` port. That latch opens on the falling edge,
so the flip-flop gives the port a whole shift cycle where the latch would leave it half of one.
A lockup latch also sits wherever a
top segment passes between ``clk`` and ``axi_clk`` flip-flops. The tile declares ``scan_en``,
``scan_in[1:0]`` and ``scan_out[1:0]`` in its RTL, and the chains are stitched in the layout.
``scan_out`` is gated by ``scan_en``, so it is constant outside shift mode.

The top's scan flip-flops are dealt to the four tile columns in order of x, and within a column
in order of y, and each tile's share is cut into two serpentine segments. Each segment thus
stays in one piece beside its tile, and its lockup latch stands at the tile's pin. An earlier
stitching, which gave each flop to the nearest tile with room left, spread the shared logic of
the east end across the die and left a latch 296 um from its tile's ``scan_in``. The stitched
chains of the final layout top_final_13 are:

==================  =================  ===============  ===========  ===============================
chains              top flip-flops     tile             total        lockup latches
                                       flip-flops
==================  =================  ===============  ===========  ===============================
16, two per tile    1,255 or 1,256     3,290            4,545 or     one at each tile entry, and
                                                        4,546        one before the AXI registers
                                                                     in some chains
==================  =================  ===============  ===========  ===============================

The chains differ by one flip-flop (0.02%), against the limit of 2% of the longest. The layout
writes the order of every chain at each build, and the chain table (Scan chains) is generated
from it.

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
held, the loop drains and any save, restore or clear finishes before the first March write. The
run ends by writing 0xFFFF to every word, and only then are the streams released. Done, pass and
the 32 fail bits are readable through BIST_STATUS on the TAP and through the AXI4-Lite registers
BIST_STATUS and BIST_FAIL. The BIST run must pass on the routed netlist, and it does on the
final netlist of top_final_13 (``make bist-sim``).

Floorplan
---------

The die holds two rows of four tiles around a horizontal SRAM spine. Tiles 0 to 3 form the north
row, west to east, in orientation MX, and tiles 4 to 7 the south row in R0, so that every tile's
port edge faces the spine. The die is 368.064 x 266.760 um.

==================  ==============================================================================
item                placement
==================  ==============================================================================
tiles               x = 5.184 + 88.56 (i mod 4), y = 5.94 for tiles 4 to 7 and 179.28 for tiles 0
                    to 3, so the channels between tiles are 7.776 um
west margin         5.184 um, for the TAP and the clock and reset entry
east column         16.416 um, for the AXI4-Lite slave, registers, save/restore engine and BIST
                    controller, and the 662 east pins
port strips         5.94 um along the north and south edges
spine               91.8 um high, from y = 87.48 to 179.28
SRAM rows           y = 89.664 for the south tiles' macros and 149.088 for the north tiles'
SRAM slots          tile x + 11.232, + 36.872, + 45.232 and + 70.872, in orientations MY, R0, MY
                    and R0, for macros 0 to 3
pair channels       17.28 um between the two macros of a pair
==================  ==============================================================================

Each tile's four SRAMs stand in the spine under its record pins, as two facing pairs (MY beside
R0). The pins of each pair (on M4, on the macro's left edge in R0) face the pair channel, which
holds that pair's write registers, forwarding muxes and BIST comparators. Its rows are 16.2 um
wide beside the macro halos, so that every row piece gets tap cells. The north tiles' SRAMs form
the north row of the spine, the south tiles' SRAMs the south row, and a logic band of 9.8 um runs
between them. The tile's record pins are ordered by macro, so that record bits [64k+63:64k] lie
above macro k, and macro k takes slot k, which is also the slot nearest the mean x of its
record pins.

The tile's 774 pins lie on its north edge in its own frame, on M5 and M3. That is about 390 pins
per layer on an 80.8 um edge, one every 0.21 um. The die's ports are placed by interface:

======  ===========================================  =======  =====================================
edge    interface                                    signals  layers
======  ===========================================  =======  =====================================
north   rasterizer (``rast_``)                       1,472    M5 and M7, over the column of tiles
                                                              i and i+4
south   shader cores (``sc_``)                       480      M5 and M7, likewise
east    tile memory (``tm_``), AXI4-Lite             662      M4 and M6
        (``s_axi_``), ``axi_clk_en``
west    TAP, scan, ``clk``, ``rst_n``                40
======  ===========================================  =======  =====================================

The port strips hold the port buffers. Rasterizer signals reach the spine on M7 over the north
tiles, and the quad streams reach the south edge on M7 over the south tiles. No placement regions
are used, because the router closes every region to other cells and the spine then ran out of
room.

Tiles route on M1 to M6, with their supply pins on M6. The top routes signals up to M7, and M8
and M9 carry power. In the top, M1 and M2 rails under the rows are crossed by M5 straps at
2.16 um (twice the tile's pitch), M6 straps at 5.4 um and M7 straps at 5.4 um, which land on the tiles'
M6 pins. The tiles' grid keeps a halo of 0.3 um, so that no M5 strap of the spine ends against a
tile's M5 pin. M9 is thin, so M8 and M9 form a dense mesh of 0.48 um straps on a 1.2 um pitch,
which fills 40% of each layer with each net. The bumps form an 8 x 6 array of 48 centred on the
die, on a 50 um pitch with VDD and VSS alternating, its north and south rows 8.38 um inside the
die's edges, and each has a 25 um pad. The sign-off feeds each net only at its own bumps, at nine
points on the three M9 straps under each pad, and at six under the pads of the north and south
rows, which overhang the die.

In top_route_4 global routing overflowed by 260,498 tracks, nearly
all of them east to west in the spine, because 2,280 nets crossed its middle (x = 184 um) where
only about 1,250 tracks pass the SRAM rows. Save reads now return on one chain along the spine
and the counters sit at the east end (Design review, row L1), the spine was raised from 70.2 to
91.8 um and the top's M5 and M6 straps were thinned out. The overflow fell to 49,008 tracks
(top_route_6), then mostly vertical in the channels between the tiles, where the placer had put
cells. The channels' rows are therefore removed, and the top routes in detail with no router
violation (top_route_8). Top spine routing, in the run records, gives each attempt.

Budgets
-------

Sizes
~~~~~

The estimate before synthesis was a tile of 36,000 cells at L = 16, about 4,500 um2 of cells with
scan and repair (0.125 um2 per cell). At 72% utilization that needs 6,250 um2, a square of 79 um.
L was to be set by the first synthesis, to the value whose tile comes nearest 36,000 cells. Trial
synthesis gave:

=====  ===========  ==============================================================================
L      cells        note
=====  ===========  ==============================================================================
16     23,889       built, 22,889 in the flow's synthesis
8      28,782       larger and slower than at L = 16
4      26,992       larger and slower than at L = 16
=====  ===========  ==============================================================================

At L = 8 and 4 the class and pass registers and the hold enables of the earlier stages cost more
than the lanes save, and the stated throughput of accepted blocks is not met (see Tile units).
The tile is therefore built at L = 16, which was the planned value, although no setting comes
near 36,000 cells.

The tile is sized from its synthesized area. The flow's synthesis gives 22,889 cells and 3,835
um2, 6,580 of them flip-flops. The scan flip-flops add 480 um2 and 4% is kept for repair, so the
core is 6,327 um2 and the die 80.784 x 81.540 um. The routed tile (tile_final_3, and the clean
rebuild of commit 47175e0 that was signed off) has 25,593 cells with 4,625 um2 of cell area, at
73.6% utilization. The estimated cell count was not reached, yet the placed area matches the
estimated 4,500 um2, because the flip-flops are 29% of the synthesized cells and take half of the
synthesized area. A placed cell averages 0.18 um2, not 0.125 um2.

The estimate gave the top 30,000 cells, about 4,000 um2, a quarter of the 16,300 um2 that the
spine offers beside the macros (32 x 234 um2 = 7,490 um2). Synthesis gives the top 63,000 to
65,000 cells in the recent states of its RTL (65,329 with the 8 tiles and 32 SRAMs in the netlist
of the first top layout). Each record path holds about 2,400 flip-flops: the quad buffer (593),
the block's two port slots (367), three 256-bit record registers (record, update and
write), two more copies of the block's 182 bits and 192 counter bits. The flip-flops that
synthesis may use have only an inverted output and synthesis keeps each register's polarity, so
an inverter follows most flip-flops that feed a port, an SRAM or another register directly. In
top_place_4 the cells and tap cells take 10,270 um2 of the 18,272 um2 beside the SRAMs (56.2%),
so the spine is more than half full, but its height is still set by the macro rows.

The die was planned at 4 x 79 + 3 x 8 = 340 um by 2 x 79 + 70 + 2 x 5 = 238 um. As built it is
5.184 + 4 x 80.784 + 3 x 7.776 + 16.416 = 368.064 um wide, because the tiles are 80.8 um and the
east column of 16.4 um holds the AXI4-Lite, save/restore and BIST logic and the 662 east pins.
It is 2 x 5.94 + 2 x 81.54 + 91.8 = 266.76 um high, with the spine raised from the planned 70.2
um to give its routes room.

Record loop
~~~~~~~~~~~

The loop limit allows the tile up to six cycles between its input and update registers. The tile
takes four, so the loop takes 8 cycles against the limit of 10 and the table under Record loop
stands as built. The SRAM read path has 690 - 240 - 20 = 430 ps, less the register setup, for the
three-way forward mux and the wire to the top record register. No failing path of top_cts_4
starts or ends at an SRAM, but this figure rests on the typical-only Liberty and is an estimate.

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times peak load, which is 3% / 1.25 = 2.4% at peak. The drops of
the two levels add, so the limit is shared out as 2.0% in the top and 0.4% in the tile. The top
carries the whole die's current from the bumps through M9 and M8 and down the via stack. The tile
takes its supply on M6 from the mesh directly above it, with short paths to its rows. Peak load is
the workload run with every tile fed straddling blocks back to back, and each SRAM counts 2 mW.

The static drop was measured on each placed level with every input toggling 0.25 times a cycle,
which the timer carries through the logic. A tile then draws about 74 mW, against 20.5 mW in the
tile's sign-off power for the workload, so this load is pessimistic. The top's run counts each
tile at its placed power and each SRAM at 2 mW, and feeds each rail at the points under each of
its bumps. The first three rows of the top were measured on the first floorplan (record Top
power grid), with a 70.2 um spine, a die 245.16 um high and so an 8 x 5 array of 40 bumps, M5
and M6 straps at half their final pitch, and 850 mW in all. The last row is the final floorplan,
with its 8 x 6 array and 883 mW in all (top_place_ir_1).

=====================================================  ========  ========  =======
level and load                                         VDD       VSS       share
=====================================================  ========  ========  =======
tile, 73.8 mW                                          0.30%     0.31%     0.4%
top, tiles at 74 mW                                    1.68%     1.97%     2.0%
top, tiles at 13.2 mW (their area at 2 W/mm2)          1.25%     1.19%     2.0%
top, tiles at 74 mW, with the sign-off's M8 and M9     1.89%     2.19%     2.0%
resistance
top, final floorplan, tiles at 74 mW                   2.49%     2.00%     2.0%
=====================================================  ========  ========  =======

On the first floorplan the two levels together dropped 2.28% on VSS at the pessimistic load,
within 2.4%. The platform has no resistance for M8 and M9, and the flow takes the extraction
rules' values, about 20% below the 0.401 ohm a square that the sign-off uses. With the
sign-off's value the top's VSS drop was over its share at the pessimistic load, and the sum
2.50%. On the first grid most of the top's drop lay in the mesh (2.80% on VDD, and 0.86% with M8
and M9 taken as ideal), which led to the dense mesh and the 25 um pads. On the final floorplan,
whose M5 and M6 straps were thinned to give the spine's routes room (see Floorplan), the top
drops 2.49% on VDD at the pessimistic load, over its share, and the two levels 2.79%, over 2.4%.
The limit is set at peak load, which the sign-off measures below.

The sign-off measures the drop on the final layouts at the activity of the workload run, which
feeds every tile straddling blocks back to back and so is the peak load. It counts each tile at
the 20.1 mW of the tile's own workload run and each SRAM at 2 mW, 318.4 mW for the top at the
typical corner. The top then drops 1.12% on VDD and 1.21% on VSS (top_signoff_5), and the tile
0.11% and 0.10% (the tile's sign-off run). Static drop grows in proportion to the current, so at
1.25 times peak the two levels drop (1.21% + 0.11%) x 1.25 = 1.66% on the worse rail, within 3%.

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
about 87 um (a 5.94 um port strip and an 81.5 um tile) between the die edge and the spine. At
the slow corner that costs about 80 ps of clock-to-output delay and about 40 ps for the buffered
M7 wire (about 1.1 kohm and 12.5 fF), well inside both budgets.

Every tile port is registered in the tile and again in the top, so each crossing between them
has one full cycle of 690 - 20 = 670 ps. The top's side is a register in the spine channel, up to
about 40 um of M5 and M6 to the tile's pin with one buffer (about 60 ps), and the skew of the two
port registers against the mean (up to 30 ps). At the slow corner that is about
80 + 60 + 30 = 170 ps. It is given 300 ps, and the tile keeps 370 ps for its own pin buffer, wire
and setup.

====================================================  ==============  =============  ==============
tile ports                                            modes           input delay    output delay
====================================================  ==============  =============  ==============
``rst``, ``blk_``, ``quad_credit``, ``scan_en``       func, capture   0 to 300 ps
``blk_credit``, ``upd_``, ``quad_``                   func, capture                  0 to 300 ps
``scan_in``                                           func, capture   0 to 450 ps
``scan_out``                                          func, capture                  0
every port but ``clk``, ``scan_in`` and ``scan_out``  shift           0 to 2.0 ns    0 to 2.0 ns
``scan_in``                                           shift           0 to 2.7 ns
``scan_out``                                          shift                          0 to 2.3 ns
====================================================  ==============  =============  ==============

The minimum of 0 gives the tile no credit for the top's clock-to-output delay (about 35 ps at the
fast corner), so the flat timing keeps that much hold margin at every crossing. Even a hold buffer
on each of the tile's 440 block inputs would cost about 1% of its area. Flat timing across both
levels checks that the two sides together meet the cycle, and does on the final layout.

The scan chain ends have separate budgets. ``scan_in`` comes from the top's lockup latch,
which opens on the falling edge of ``clk``, so it arrives up to about 100 ps after the half cycle
at speed (450 ps) and after 2.5 ns in shift (2.7 ns). ``scan_out`` leaves through the tile's
lockup latch, which opens at the same time. It is read only by the tester in shift mode and is
gated off by ``scan_en`` at speed, so at speed it takes no time outside and the latch keeps the
rest of the cycle. In shift it must reach the tile's pin by 2.7 ns. The top takes it into a
flip-flop on the next rising edge, which leaves it 2.3 ns, and that flip-flop then has a whole
shift cycle to the ``scan_out`` port of the die, read by the tester 2 ns before the edge.

Targets
~~~~~~~

At each level and over the chip, SLVT cells are at most 25% of all cells and hold buffers take
under 7% of the cell area. Every mode closes setup and hold at the corners given under Clocks.
The figures measured so far are:

==========================  ===============  ==========================  ==========================
target                      limit            tile                        top
==========================  ===============  ==========================  ==========================
setup slack                 0 or more        +21 ps at sign-off          +0.99 ps at sign-off
                                                                         (top_el_13)
hold slack                  0 or more        +8 ps at sign-off           +7.2 ps at sign-off
SLVT share                  at most 25%      7.0%                        9.6%, 8.0% over the chip
hold buffers                under 7% of      1.1%                        4.4%, 2.2% over the chip
                            cell area
utilization                 72% (tile)       73.6%                       79.1% of the core
static IR drop at peak      0.4% tile,       0.11% (sign-off, workload)  1.21% (top_signoff_5,
                            2.0% top                                     workload)
chain balance               within 2%                                    0.02%
record loop                 10 cycles        8 cycles
throughput                  99 or more       99.9 (workload run)
power                                        20.1 mW in the workload
==========================  ===============  ==========================  ==========================

The tile's timing and power come from its sign-off run, which gave SIGNOFF PASS. The top's
figures come from its final layout (top_final_13), its short sign-off run top_el_13 and its
whole sign-off run top_signoff_5, and those that
rest on the SRAM's typical-only Liberty are estimates. The target checks measure the SLVT share,
hold-buffer area, chain balance, utilization and channels on the final layouts of both levels.

The first sign-off run of the routed top (top_signoff_2) missed setup by 11.6 ps on three
endpoints, from the read pointer of record path 0's port slots to its read register, which
selects 182 bits. Each quarter of those bits now has its own copy of the pointer and of the
slots' free flags, and the next layout met setup and hold in every mode (top_signoff_3). One pin
there exceeded the slew limit of 320 ps at the slow corner (323.2 ps), on a net that detours
through a corner of the port strip, and two input ports had no port buffer. The flow now holds
every port's buffer from placement on, extracts the routed layout in OpenROAD with the via
resistance that the router's extraction left out, and makes the drivers of such detoured nets
stronger in the ECO. On top_final_12 the electrical and slack checks passed in every mode, and
the whole run top_signoff_4 failed one item: sign-off holds every register on a port path within
5% of the period (34.5 ps) of the mean clock arrival at those registers, and the tree builder's
useful skew had left record path 6's 48 shader-core registers up to 44.8 ps early. The ECO's
first round now puts each such group of a leaf net behind a buffer of its own, sized to bring it
nearest the mean; on top_final_13 the furthest port register is 25.5 ps from the mean.

Flat timing
~~~~~~~~~~~

Flat timing reads the top with each tile as its netlist and parasitics, the tile's port nets
joined to the top's at the pins, in each mode at the slow and fast corners, under the top's
resolved hand-off constraints, whose port budgets count from the same register at the mean
clock arrival as the top's sign-off. On top_final_13 every mode meets setup with 0.2 ps and
hold with 7.2 ps to spare, with every endpoint timed and no pin of either level over its slew
limit (top_flat_13d; the worst clock pin reads 120.9 ps at the slow corner). Read with the
project's own mode files, which on the flat design take a tile register as that reference, it
had read 1.6 ps and 2.8 ps (top_flat_13c), and on top_final_12 setup with 1.5 ps and hold with 7.6 ps (top_flat_12).
The timer passes no clock through a clock gate whose test enable is held at 1, so each session
sets such an enable to 0. Before that, shift mode left the AXI4-Lite registers behind their
clock gate untimed in flat timing (top_flat_13). On top_final_9 every
mode meets setup with 16.5 ps and hold with 1.2 ps to spare (top_flat_9), where the first flat
run (on top_eco_2) had found 196 ps missing on the tiles' ``upd_valid`` and ``upd_pos``. The
port registers on the two sides of a tile pin were up to 60 ps apart at the slow corner on
top_final_9 (19.9 ps of setup and 22.1 ps of hold to spare at the worst crossing), and are up to
78 ps apart on top_final_13 (4.6 ps and 23.9 ps). The 196 ps miss came from the tile's timing views, which had been written
without the tile's parasitics and so left out its clock tree and port wires, and from the top's
issue decision, which loaded the 182 head register enables. Both are mended.

Status
------

Both levels are signed off on the current files: the sign-off command gives SIGNOFF PASS for the
tile and for the top (whole run top_signoff_5 on top_final_13).

RTL freeze was declared at commit f9dac11, and one change followed for a setup miss of the top's
sign-off run (commit 0a67f4a), where the RTL is now frozen. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

=================================================  =================================================
step                                               state
=================================================  =================================================
record path models                                 every run gives its expected result
testbench on the RTL                               every run passes, with coverage and mutants
tile layout, extraction and views                  done; views written from the final parasitics,
                                                   within 0.23 ps optimistic and 0.63 ps
                                                   pessimistic against the netlist (tile_views_1)
tile sign-off                                      SIGNOFF PASS
tile equivalence and scan shift simulation         pass on the routed netlist, both chains
top layout to GDS                                  done (top_final_13), with an ECO stage on
                                                   the extracted routes
top sign-off                                       SIGNOFF PASS (top_signoff_5)
top equivalence, scan shift and BIST simulation    pass on the final netlist
flat timing across both levels                     meets in every mode at both corners
                                                   (top_flat_13d, top_flat_13e)
stuck-at fault coverage of the scan capture        95.30% over the chip, 99.20% of the testable
                                                   faults, none undecided (stuck_at_2)
top views for chip integration                     LEF and Liberty at three corners, never more
                                                   than 0.24 ps optimistic against the netlist
                                                   (top_views_2)
hand-off constraints                               one resolved file per mode and corner at both
                                                   levels, every slack equal to the project's
                                                   files, each naming its layout's digest
                                                   (handoff_sdc_1, handoff_sdc_2, handoff_sdc_3)
release run from a clean checkout                  SIGNOFF PASS at both levels under the release
                                                   bars, same layouts (commits f45a612, 959fd30,
                                                   f6fb20f, c924379, f3c2339 and 79dd552)
=================================================  =================================================
