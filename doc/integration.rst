Integration notes
=================

Euphrates-ZCULL is delivered as the hardened top ``zcull``, which contains eight placed copies
of the hardened tile ``zcull_tile`` and 32 record SRAMs. It serves eight shader cores, one per
tile, and needs a rasterizer, the chip's tile memory, an AXI4-Lite master and a place on the
chip's TAP chain. Ports, registers and reset behaviour are specified in the Interface document,
and the design in the Euphrates-ZCULL specification.

Size, ports and supply
----------------------

The block is 368.064 x 266.760 um. Its ports are placed by interface:

======  ====================================================================
edge    ports
======  ====================================================================
north   rasterizer streams (``rast_``)
south   shader-core streams (``sc_``)
east    tile memory (``tm_``), AXI4-Lite (``s_axi_``) and ``axi_clk_en``
west    TAP, scan, ``clk`` and ``rst_n``
======  ====================================================================

Signals route on M1 to M7, and M8 and M9 carry the block's power mesh. The block is fed from 48
bumps in an 8 x 6 array centred on it, on a 50 um pitch with VDD and VSS alternating: the columns
start 9.03 um inside its west edge, and the north and south rows lie 8.38 um inside its north and
south edges. Each bump has a 25 um pad over the M9 straps, and the pads of the north and south
rows overhang the block's edges. The sign-off feeds each bump at nine points on the M9 straps
under its pad, and each bump of the north and south rows at six. The block's budget for static
drop (3% per rail at 1.25 times peak load) assumes bumps at these places. A tile draws 20.5 mW in
the testbench's workload, and each SRAM is counted at 2 mW. On the final layout the block draws
318.4 mW at the typical corner in that workload (top_signoff_5), an estimate, since the SRAMs'
power rests on that count.

Clocks
------

===============  ==============================================================================
input            what the chip provides
===============  ==============================================================================
``clk``          the core clock, 1.45 GHz (690 ps) in operation and BIST, 200 MHz from the tester
                 in scan shift
``axi_clk_en``   the chip's divide-by-two phase, high in the ``clk`` cycle before each rising edge
                 of the chip's AXI clock, and running whenever ``clk`` runs
``tck``          the TAP clock, 50 MHz, asynchronous to ``clk``
===============  ==============================================================================

The block makes its ``axi_clk`` by gating ``clk`` with ``axi_clk_en``, so the chip's AXI clock
must be ``clk`` divided by two, with its rising edges on the ``clk`` edges that follow each cycle
in which ``axi_clk_en`` is high. The AXI4-Lite ports are timed against that clock with 550 ps of
its 1380 ps outside the block. In scan shift the gate is held open by ``scan_en``, and
``axi_clk_en`` is not used.

Resets
------

=================  ==========================  ==================================================
reset              minimum length              condition
=================  ==========================  ==================================================
``rst_n``          8 ``clk`` cycles            ``clk`` running, asserted at any time
``s_axi_aresetn``  4 ``axi_clk`` cycles        synchronous to the AXI clock, ``axi_clk_en``
                                               running
``trst_n``         one ``tck`` period          asserted at any time
=================  ==========================  ==================================================

The three resets are independent and may be asserted and released in any order. After power-up
all three are asserted with ``clk`` and ``axi_clk_en`` running. After ``rst_n`` is released the
block clears every record, which takes 64 cycles after the reset has passed its synchronizer,
and ``rast_ready`` stays low until then. Software can wait for STATUS.init to fall. CONTROL
resets to 0, so every tile forwards all covered quads without culling until software sets the
global enable and the tile enables. BASE must be written before the first save or restore.

``test_mode`` changes only while ``clk`` is stopped. The tester therefore loads SCAN_MODE, and
asserts ``trst_n`` in a test mode, only with ``clk`` stopped.

Rasterizer and shader cores
---------------------------

Each tile has one valid/ready block stream from the rasterizer and one valid/ready quad stream to
its shader core. The rasterizer must hold a block until it transfers, and must expect
``rast_ready`` to fall at any time, because save, restore, clear and BIST hold the streams. A
shader core may hold ``sc_ready`` low for any time. Its transfer stays unchanged until it is
taken, quads arrive in the order of their blocks, and a block with no surviving quad sends
nothing. Save, restore, clear and BIST start only once every block already taken has returned
its update, which waits behind the block's quads once the tile's and the top's quad buffers are
full, so while a shader core holds ``sc_ready`` low with its buffers full they wait, and they
finish only once the shader cores take their quads. The rasterizer is adjacent to the north
edge and is given 275 ps of the cycle outside the block. The shader cores are across the GPU and
are given 345 ps.

Tile memory
-----------

The block saves and restores its 512 records in a 16 KiB region at BASE, one 256-bit record per
request at ``BASE + 32*(64*tile + position)``, modulo 2^32. The tile memory must meet these
rules:

- Requests transfer with valid/ready, and a write gets no response.
- Every read gets exactly one response, in request order, and responses have no backpressure.
- The memory accepts up to 16 outstanding reads.
- No response follows ``rst_n`` for a request made before it. This holds when the memory side
  is reset with the block's ``rst_n``.

The tile memory is given 310 ps of the cycle outside the block, on the east edge.

AXI4-Lite
---------

The slave has a 12-bit address (a 4 KiB window) and 32-bit data, handles one write and one read
at a time, and responds OKAY to every access. The registers are listed in Interface, section
Registers. BIST status is readable there as well as through the TAP.

TAP
---

The block's TAP is one device on the chip's IEEE 1149.1 chain, and its position in the chain is
the chip team's choice. The chip's chain description needs the following.

====================  ==========================================================================
item                  value
====================  ==========================================================================
instruction register  4 bits, loads IDCODE in Test-Logic-Reset
BYPASS                code 0xF (and every unused code), 1 bit
IDCODE                code 0x1, 32 bits, the parameter ``IDCODE`` (default 0x1A7C_E0F1), to be set
                      by the chip team
``tdo``               changes on the falling edge of ``tck``
boundary scan         none
====================  ==========================================================================

The TAP ports are given 8 ns of the 20 ns ``tck`` period outside the block.

BIST
~~~~

BIST runs March C- on all 32 SRAMs in the functional clock setup (``test_mode`` at 0, ``clk`` at
690 ps and ``axi_clk_en`` running). It holds the rasterizer streams while it runs and clears every
record at its end.

====  ===========================================  =========================================
step  TAP action                                   effect
====  ===========================================  =========================================
1     shift 0x3 (BIST_RUN) into the IR             selects the 1-bit BIST_RUN register
2     shift 1 into the DR, then Update-DR          starts the run once the loop has drained
3     shift 0x4 (BIST_STATUS) into the IR          selects the 34-bit status register
4     Capture-DR, shift 34 bits out                bit 0 done, bit 1 pass, bits [33:2] the
                                                   fail bits of macros 0 to 31
5     repeat step 4 until done reads 1             pass reads 1 when every macro passed
====  ===========================================  =========================================

Fail bit ``4*tile+k`` belongs to macro k of that tile.

Scan
~~~~

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, with ``scan_en``.
Chains 2i and 2i+1 pass through tile i. Each chain holds 4,545 or 4,546 flip-flops in the final
layout, so a full load takes 4,546 shift cycles. The chain table gives their order. The
tester stops ``clk``, sets SCAN_MODE (code 0x2) to 1 through the TAP, then shifts at 200 MHz with
``scan_en`` high and captures at speed with ``scan_en`` low. Every port but the TAP is given 2 ns
of the 5 ns shift cycle outside the block. ``scan_out`` is held at 0 while ``scan_en`` is low,
and ``scan_in`` is read only while it is high.

In test mode ``rst_n`` drives the core reset directly, bypassing its synchronizer. The tester
holds ``rst_n`` high through at-speed capture and asserts it only in capture cycles at the
shift rate, because its paths cross the whole die and are timed at speed only in functional
mode, from the synchronizer.

The block hands off no test patterns. On its final netlists, the capture cycle of these chains
with ``scan_en`` at 0 and SCAN_MODE at 1 detects 95.96% of the stuck-at faults on the tile's cell
pins and 93.78% of the top's (95.30% over the chip, 99.20% of the faults that a test can
detect), with the scan path, the scan enable's stuck-at 0 and the clock trees credited to the
chain test, and the SRAM pins left to BIST (record "Stuck-at fault coverage"). The faults that
no capture reaches lie mostly around the SRAMs, whose outputs are unknown in capture, so a chip
ATPG run should treat the SRAM outputs as X or use patterns that write and read them.

Hand-off views
--------------

==================================  ========================================================
view                                contents
==================================  ========================================================
GDS                                 the top with its tiles merged and the 32 SRAM instances
                                    as empty cells (``fakeregfile_64x64``, for which the kit
                                    has no layout), which chip assembly replaces with the
                                    memory's own layout, by cell name and orientation as
                                    placed
abstract LEF                        ``zcull`` pins, supply pins and blockages, for placing the
                                    block in the chip
Liberty                             ``zcull`` timing model at the slow, typical and fast
                                    corners, in func mode
tile abstract LEF                   ``zcull_tile`` pins and blockages
Liberty                             ``zcull_tile`` timing model at the slow, typical and
                                    fast corners
netlists                            the routed netlists of the top and the tile
SPEF                                parasitics of both levels, one file each, since the kit
                                    has one set of extraction rules for every corner
SDC                                 one file per mode and corner: func, shift, capture and
                                    bist for the top, func, shift and capture for the tile,
                                    at the slow, typical and fast corners, resolved on the
                                    final layout; the project's own files beside them
scan chain table                    the 16 chains with their ports, lengths, segments and
                                    order (Scan chains)
BIST instruction table              the TAP instructions, the run sequence and the status
                                    bits (BIST and TAP instructions)
==================================  ========================================================

The Makefile builds every view from a clean checkout, and ``make handoff`` collects them in
``build/handoff`` with a list of SHA-256 digests. The GDS, netlist and SPEF of each level come
from its final stage, and each level's LEF and Liberty from its final layout, one corner a
session. Both final layouts have passed sign-off.

The project's SDC files (``constraints/source`` in the hand-off) read shared clock, port and
environment files, and their port files take ``at_mean_arrival`` from the sign-off environment's
``sdc.tcl``, which is not part of the hand-off. It counts each port's delay from the clock pin
of the register nearest to the layout's mean clock arrival, as the budgets are defined, and that
register differs by corner. ``make handoff-sdc`` therefore reads each mode's file on the final
netlist and parasitics at each corner, in OpenSTA with the sign-off environment, and writes it
out with every value and that register named (``-reference_pin``): one self-contained file for
each mode and corner, ``BLOCK_MODE_CORNER.sdc``, in ps and fF. The exceptions' written reasons
stay in the project's files. The same target then reads each resolved file alone, in a session
without the sign-off environment, and compares: the setup and hold slack of every endpoint and
every input must agree within 0.001 ps, and the file written out again must give the same text,
which also holds constraints that no slack shows. A file that sources anything or names the
sign-off environment fails. Read each file in a timing session of its own corner: with two
corners loaded, OpenSTA mixes them in the latency of the generated ``axi_clk``.
Each file's header names the final layout that it was resolved on, by its SHA-256 digest (the
line ``# Layout: ... sha256 ...``); a file is right only for that layout, and the check fails on
a file of another. ``make handoff-sdc-test`` feeds the check six bad files (a moved reference
register, a dropped input delay, a dropped case analysis, the helper sourced again, another
layout's digest, a missing file), each of which must fail. The record "Hand-off constraints"
gives the figures.

Time the block from the resolved files, also where its tiles are read as netlists. The project's
own files measure the mean clock arrival again on whatever design they are read with: on the
flat design the tiles' registers count towards it, and the register chosen lies in a tile.
Timers differ in the clock arrival that they take at such a reference for an output's setup
check. OpenSTA takes the late arrival. A timer that takes the early one with common-path
credit, as the router's timer does, found ``sc_idx[46]`` 20.79 ps short under the project's func
file read flat, and +2.20 ps to spare under the resolved one, where OpenSTA reads +43.28 ps
(record "Two timers compared").

The scan chain table is generated from the placement reports (``make chain-table``).

Timing model of the block
-------------------------

The block's Liberty views are written from its final layout and parasitics, one corner a
session, with the functional mode's clocks and case analysis and without drivers, loads,
uncertainty or derates, which the chip applies. Every arc is given against the ``clk`` or
``tck`` pin. ``axi_clk`` is generated inside the block, so the AXI4-Lite ports have arcs against
``clk``. Their registers launch and capture only on the ``clk`` edges where ``axi_clk_en`` is
high, every second one, so the chip's constraints can time paths to and from them as two-cycle
paths of ``clk``, as the block's own constraints do by clocking them with ``axi_clk``. ``s_axi_aresetn`` has combinational arcs to
the five handshake outputs (``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
``s_axi_arready`` and ``s_axi_rvalid``), which are held low while it is asserted. The scan ports
have no arcs, since the functional mode holds ``scan_en`` and ``scan_in`` low. In the test
modes the chip times the block from its netlist and parasitics with the resolved constraints of
that mode.

Each arc stands for every path behind its port, so a view may be pessimistic against the
block's netlist, but must not be optimistic. ``make views-check`` times every port both ways at
each corner, from the netlist with its parasitics and from the view, with each port at its
clock's edge and no driver or load. It fails where a view gives more slack than the netlist by
more than 1 ps, where a port is timed on one side only, or where the LEF's pins differ from the
netlist's ports. It passes for both levels: the top's views are at most 0.24 ps optimistic and
19.18 ps pessimistic (top_views_2), the tile's 0.23 ps and 0.63 ps (tile_views_1).

The views were written by the router's timer, which counts the inputs of a cell that share a net
as switching together, while OpenSTA times one input at a time. Synthesis left 10,682 such
cells in the top and 3,439 in each tile, and on one of them the router's timer gives a delay
18.7 ps shorter, which is the top view's largest hold pessimism (record "Two timers compared").
A chip timer that does the same reads the views as they are; on the flat design under the
resolved func constraints the two timers' worst setup and hold differ by at most 0.28 ps.

The SRAMs are modelled by a Liberty with a typical corner only, which is derated by 10% at every
corner. Every timing and power figure that rests on that model is an estimate, and each SRAM is
counted at 2 mW.
