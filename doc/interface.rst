Interface
=========

Euphrates-ZCULL is seen from outside through six groups of ports on the top ``zcull``, through the
AXI4-Lite register file and through the TAP. The hardened tile ``zcull_tile`` has its own ports,
which face the record spine of the top. Every rule that a testbench needs is given here. Vectors
that repeat per tile are packed with tile 0 in the low bits, so field ``f`` of tile ``i`` with
width ``w`` is ``f[w*i+w-1:w*i]``.

Data formats
------------

A block is 8x8 pixels. Its position is ``by*8+bx`` (6 bits) within the 64x64 bin. Coverage bit
``y*8+x`` is pixel (x, y). A quad is a 2x2 pixel group, index ``qy*4+qx``. The four pixels of
quad ``q`` are ``(2qx+dx, 2qy+dy)``, and quad coverage bit ``2*dy+dx`` is pixel ``(dx, dy)`` of
the quad.

The depth plane is three 32-bit two's-complement 4.28 fixed-point numbers: ``z0`` (depth at the
centre of pixel (0, 0)), ``dzdx`` and ``dzdy`` (per pixel). The depth at pixel (x, y) is
``z0 + x*dzdx + y*dzdy``, formed exactly on 37 bits and clamped to [0, 1 - 2^-28]. Its bucket is
bits [27:12] of the clamped value, the top 16 fraction bits. Depth 0 is near, and the depth test
is less-than.

A record is 256 bits: sixteen 16-bit quad maxima, quad ``q`` in bits ``[16q+15:16q]``. The
maximum ``M`` of a quad promises that every visible depth in the quad is below ``(M+1)/65536``.
The cleared record has every maximum at 0xFFFF, which culls nothing.

Culling rules
-------------

These rules define the output. The reference model applies them block by block, in the order
in which a tile accepts its blocks.

=================  ==========================================================================
term               definition
=================  ==========================================================================
quad minimum       the least plane depth over the quad's four pixel centres, clamped
quad maximum       the greatest plane depth over the quad's four pixel centres, clamped
block minimum      the least plane depth over the block's 64 pixel centres, clamped
block maximum      the greatest plane depth over the block's 64 pixel centres, clamped
record low         the least of the record's sixteen maxima
record high        the greatest of the record's sixteen maxima
covered quad       a quad with at least one coverage bit set
full quad          a quad with all four coverage bits set
=================  ==========================================================================

The coverage of pixels does not restrict the minimum and maximum: uncovered pixels count, which
is conservative. The class of a block is:

- culled, when bucket(block minimum) > record high;
- accepted, when bucket(block maximum) <= record low and the block is not culled;
- straddling, otherwise.

With culling enabled for the block, quad ``q`` survives when it is covered and
bucket(quad minimum) <= ``M[q]``. The updated record has ``M'[q] = min(M[q], bucket(quad
maximum))`` for every surviving full quad and ``M'[q] = M[q]`` for every other quad. The update's
changed flag is set when ``M' != M``.

With culling disabled for the block (see ``CONTROL``), every covered quad survives, the class is
bypassed, the record is returned unchanged and the changed flag is 0.

Each block sees the updates of every block accepted before it on the same tile (sequential
order), whatever their spacing.

Top ports
---------

All ports but the TAP's are synchronous to ``clk``, except the AXI4-Lite ports, which are
synchronous to ``axi_clk``, the block's internal divided clock (see Clocks).

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ==============================================================
port               dir    width  function
=================  =====  =====  ==============================================================
``clk``            in     1      core clock, 1.45 GHz
``rst_n``          in     1      core reset, active low, asserted asynchronously
``axi_clk_en``     in     1      the chip's divide-by-two phase, high in the ``clk`` cycle
                                 before each rising edge of ``axi_clk``
``scan_en``        in     1      scan shift enable
``scan_in``        in     16     scan chain inputs
``scan_out``       out    16     scan chain outputs, 0 while ``scan_en`` is low
=================  =====  =====  ==============================================================

Rasterizer block streams (north)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One valid/ready stream per tile. A block transfers on a rising ``clk`` edge where
``rast_valid[i]`` and ``rast_ready[i]`` are both high. The rasterizer may assert valid without
waiting for ready, and must hold a block until it transfers.

=================  =====  =====  ==============================================================
port               dir    width  function
=================  =====  =====  ==============================================================
``rast_valid``     in     8      a block is offered
``rast_ready``     out    8      the tile's stream can take a block
``rast_pos``       in     48     block position, 6 bits per tile
``rast_cov``       in     512    pixel coverage, 64 bits per tile
``rast_prim``      in     128    primitive ID, 16 bits per tile
``rast_z0``        in     256    plane depth at pixel (0, 0), 4.28, 32 bits per tile
``rast_dzdx``      in     256    plane slope in x, 4.28, 32 bits per tile
``rast_dzdy``      in     256    plane slope in y, 4.28, 32 bits per tile
=================  =====  =====  ==============================================================

``rast_ready`` is low from the first ``clk`` edge after ``rst_n`` falls until the records have
been cleared after its release, and while save, restore, clear or BIST holds the streams. A
stream is otherwise ready at the full rate of one block per cycle while its tile keeps up.

Shader core quad streams (south)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One valid/ready stream per tile. Each transfer carries one to four surviving quads of one
block, in ascending quad index. A block's surviving quads leave in ascending index, four per
transfer until fewer remain, and blocks leave in the order in which they were accepted. A block
with no surviving quad sends nothing.

=================  =====  =====  ==============================================================
port               dir    width  function
=================  =====  =====  ==============================================================
``sc_valid``       out    8      a transfer is offered
``sc_ready``       in     8      the shader core takes it
``sc_mask``        out    32     valid slots, 4 per tile; slots fill from 0 upwards
``sc_idx``         out    128    quad index of each slot, 4 bits per slot, 16 per tile
``sc_cov``         out    128    quad coverage of each slot, 4 bits per slot, 16 per tile
``sc_pos``         out    48     block position, 6 bits per tile
``sc_prim``        out    128    primitive ID, 16 bits per tile
=================  =====  =====  ==============================================================

Slot ``k`` of tile ``i`` is ``sc_idx[16i+4k+3:16i+4k]`` and ``sc_cov[16i+4k+3:16i+4k]``. An
offered transfer stays unchanged until it is taken.

Tile memory (east)
~~~~~~~~~~~~~~~~~~

Save and restore move records between the SRAMs and the chip's tile memory, one 256-bit record
per request, at byte address ``BASE + 32*(64*tile + position)``. Addresses wrap modulo 2^32.

==================  =====  =====  =============================================================
port                dir    width  function
==================  =====  =====  =============================================================
``tm_req_valid``    out    1      a request is offered
``tm_req_ready``    in     1      the memory takes it
``tm_req_write``    out    1      1: write ``tm_req_wdata``; 0: read
``tm_req_addr``     out    32     byte address, a multiple of 32
``tm_req_wdata``    out    256    record to write, in record bit order
``tm_rsp_valid``    in     1      read data is returned
``tm_rsp_rdata``    in     256    record read
==================  =====  =====  =============================================================

An offered request stays unchanged until it is taken. Every read request gets exactly one
response, in request order, after any number of cycles.
Responses have no backpressure. Writes need no response. The memory side belongs to the
``rst_n`` domain of the chip: it returns no response after ``rst_n`` for a request made before
it. At most 16 reads are outstanding.

AXI4-Lite slave (east)
~~~~~~~~~~~~~~~~~~~~~~

An AXI4-Lite slave with 32-bit data and a 12-bit address, clocked by ``axi_clk`` and reset by
``s_axi_aresetn`` (active low, synchronous to ``axi_clk``). Ports: ``s_axi_aresetn``,
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``, ``s_axi_rvalid``,
``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``. The slave handles one write and
one read at a time. It accepts the write address and data in either order, responds OKAY to
every access, ignores ``awprot`` and ``arprot``, and reads 0 at addresses that hold no register.
Byte strobes apply to every writable register. Addresses are byte addresses, bits [1:0] are
ignored.

TAP (west)
~~~~~~~~~~

IEEE 1149.1 TAP: ``tck``, ``tms``, ``tdi``, ``tdo`` (changes on the falling edge of ``tck``) and
``trst_n`` (asynchronous, active low).

Registers
---------

====== ============ ====== ===========================================================================
offset name         access function
====== ============ ====== ===========================================================================
0x000  ID           RO     0x5A43_554C
0x004  VERSION      RO     0x0001_0000
0x008  CONTROL      RW     bit 0: global enable; bits [15:8]: tile enables. Reset 0
0x00C  COMMAND      WO     write 1 to bit 0: save; bit 1: restore; bit 2: clear. Reads 0
0x010  STATUS       RO/W1C bit 0: busy; bit 1: done (W1C); bit 2: rejected (W1C); bit 3: init
0x014  BASE         RW     tile memory base address; bits [4:0] read 0. Reset 0
0x018  BIST_STATUS  RO     bit 0: done; bit 1: pass; bit 2: running
0x01C  BIST_FAIL    RO     fail bit of macro ``4*tile+k`` at bit ``4*tile+k``
0x100  COUNTERS     RO/WC  tile ``i``, counter ``c`` at ``0x100 + 0x20*i + 4*c``; a write clears
====== ============ ====== ===========================================================================

Culling is enabled for a block of tile ``i`` when CONTROL bit 0 and bit ``8+i`` are both set at
the cycle the block is issued to its tile. With either bit clear the block is bypassed (see
Culling rules): it is not culled, its quads are all sent and its record is not changed. After
``s_axi_aresetn`` every tile therefore bypasses until software enables it.

COMMAND starts one operation on the records: save, restore or clear. A write is rejected, and
sets STATUS.rejected, when more than one of the three bits is set, or when STATUS.busy is set.
A write with none of them set does nothing. STATUS.busy is high from the accepted write until
the operation has finished; STATUS.done is then set. STATUS.init is high while the records are
cleared after ``rst_n``, and STATUS.busy is high with it. STATUS.busy and STATUS.init also read 1
from the assertion of ``rst_n`` until the clear after reset ends. STATUS.busy is high from a BIST request until the run has
cleared the records. Neither the clear after reset, nor BIST, nor an operation abandoned by
``rst_n`` sets STATUS.done.

A block taken after the write response of a CONTROL write uses the new value. A block taken
before it may use either value. Bits of CONTROL other than 0 and [15:8] read 0 and ignore
writes.

An operation uses the BASE of the cycle in which its command is accepted. Later writes to BASE
and ``s_axi_aresetn`` do not move it. A COMMAND write takes effect, and a counter write clears
its counter, at the ``axi_clk`` edge W at which ``s_axi_bvalid`` rises, one ``axi_clk`` cycle
after the later of the AW and W handshakes. A read returns the value that its register holds at
the ``axi_clk`` edge at which ``s_axi_rvalid`` rises, one ``axi_clk`` cycle after the AR
handshake. A port handshake (on ``rast_`` or ``sc_``) at ``clk`` edge e is counted at edge e+2,
so the events of handshakes at edges W-1 and W are lost and later ones count from 0. A block's
class is counted at the third ``clk`` edge after the tile's update for the block enters the top
update register: edge 10 for a block issued at edge 0 in the Euphrates-ZCULL specification,
section Record loop.

A COMMAND that is accepted before STATUS.busy shows a BIST request runs first, and BIST follows
it with the streams held in between. STATUS.done is set when an operation started by COMMAND
ends, in the ``axi_clk`` cycle in which STATUS.busy falls. When a BIST run follows, STATUS.done
is set as the operation ends, and STATUS.busy stays high until the run has cleared the records.
An operation abandoned by ``rst_n`` does not set STATUS.done.

Counters, one set per tile, 32 bits, wrapping:

==  ==================  =========================================================================
c   name                counts
==  ==================  =========================================================================
0   blocks_in           blocks taken on ``rast_``
1   culled              blocks of class culled
2   accepted            blocks of class accepted
3   straddled           blocks of class straddling
4   quads_sent          quads taken by the shader core on ``sc_`` (slots, not transfers)
5   hazard_stalls       ``clk`` cycles in which a block waits at issue for an earlier update to
                        its position, whether or not it also lacks a credit
==  ==================  =========================================================================

A write to a counter sets it to 0, whatever the data and strobes. An event in the same cycle as
that write is lost. Counters are cleared by ``rst_n`` and not by ``s_axi_aresetn``. Bypassed
blocks count in blocks_in alone. Words 6 and 7 of each tile's window (``0x118 + 0x20*i`` and
``0x11C + 0x20*i``) hold no counter: they read 0, and a write to them changes no counter.

TAP instructions
----------------

The instruction register has 4 bits and loads IDCODE in Test-Logic-Reset.

=============  =====  ==========  ===============================================================
instruction    code   DR length   function
=============  =====  ==========  ===============================================================
BYPASS         0xF    1           bypass
IDCODE         0x1    32          the parameter ``IDCODE``, default 0x1A7C_E0F1
SCAN_MODE      0x2    1           bit 0 is ``test_mode``; updated on Update-DR. Reset 0
BIST_RUN       0x3    1           Update-DR with bit 0 set starts March C- on every macro
BIST_STATUS    0x4    34          bit 0: done; bit 1: pass; bits [33:2]: BIST_FAIL
=============  =====  ==========  ===============================================================

Every other code selects BYPASS. Capture-IR loads 0b0001. Capture-DR of SCAN_MODE loads the
current ``test_mode``, and Test-Logic-Reset, entered by ``trst_n`` or by ``tms``, clears it.
The status is captured in Capture-DR. While a BIST run is in progress, and from the assertion of
``rst_n`` until the first BIST run after it ends, done, pass and BIST_FAIL read 0, through the
TAP and through AXI4-Lite alike.

Neither ``trst_n`` nor ``rst_n`` starts a BIST run. A BIST_RUN update while ``rst_n`` is asserted
is lost, one during a BIST run is ignored, and one during save, restore, clear or the clear
after reset waits for that operation to finish. In shift and capture modes ``trst_n`` is
asserted only while ``clk`` is stopped, since it clears ``test_mode``.

Shared resources: outcome and order
-----------------------------------

=============================================  ===============================================
requests that meet                             outcome
=============================================  ===============================================
two blocks at one position on one tile, any    the later block sees the earlier block's update
spacing                                        (sequential order); the later block waits at issue
                                               while the earlier one's update is in flight
blocks for different tiles                     independent; no order between tiles
COMMAND (save, restore, clear) during traffic  the rasterizer streams are held; blocks already
                                               taken finish with the records as they were; the
                                               operation runs once every block already taken
                                               has returned its update and that update is
                                               written, then the streams are released; quads
                                               of those blocks go on to the shader cores
                                               during the operation. A block's update waits
                                               behind its quads once the tile's and the top's
                                               quad buffers are full, so the operation also
                                               waits while a shader core holds ``sc_ready``
                                               low with its buffers full, and finishes only
                                               once the shader cores take their quads
BIST_RUN during traffic                        as for COMMAND; March C- ends by clearing every
                                               record to 0xFFFF
BIST_RUN during save, restore or clear         the operation finishes first, then BIST runs
COMMAND during BIST                            rejected (busy)
save                                           tile memory holds every record at its address;
                                               order of the writes is free
restore                                        every record takes the value read from its
                                               address; order of the reads is free
AXI write to a counter in the cycle of an      the counter reads 0 afterwards; the event is lost
event
AXI write and read at once                     handled independently; a read never sees a
                                               half-written register
CONTROL written while blocks are in flight     each block keeps the enable that it was issued
                                               with
=============================================  ===============================================

Resets
------

=================  ==========================  =============================================================
reset              minimum length              effect of this reset alone
=================  ==========================  =============================================================
``rst_n``          8 ``clk`` cycles            tiles, record paths, credits, scoreboards, counters, BIST
                                               status and the save/restore engine return to idle; an
                                               operation in progress is abandoned. After release every
                                               record is cleared to 0xFFFF (64 cycles, all tiles at once)
                                               before ``rast_ready`` rises. ``axi_clk`` keeps running; AXI
                                               registers keep their values and AXI accesses complete.
``s_axi_aresetn``  4 ``axi_clk`` cycles        the AXI slave drops any transfer and resets CONTROL, BASE
                                               and STATUS.done and .rejected; no AXI handshake completes
                                               while it is low. Core traffic goes on, and tiles bypass from
                                               the next block issued.
``trst_n``         one ``tck`` period          the TAP enters Test-Logic-Reset and ``test_mode`` falls;
                                               a BIST run already started goes on. ``trst_n``
                                               asserted within three ``clk`` cycles after the
                                               Update-DR of BIST_RUN (the falling ``tck`` edge
                                               in that state) may cancel the request
=================  ==========================  =============================================================

With ``test_mode`` set, the reset synchronizer of ``rst_n`` is bypassed: the release of ``rst_n``
reaches the logic two ``clk`` edges sooner than in functional mode, and ``rast_ready`` rises two
cycles sooner after the clear that follows it.

No port accepts a transfer while the logic behind it is in reset. ``rast_ready``, ``sc_valid``
and ``tm_req_valid`` are registers reset by the synchronized ``rst_n`` one edge ahead of the
logic behind them: they are low from the first ``clk`` edge after ``rst_n`` falls, and that
logic is reset from the next edge. A block or quad transfer completed at that first edge is
discarded with the rest of the work in flight. ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are gated by ``s_axi_aresetn`` itself,
so they are low in every cycle in which it is low. An access in the first cycle after a reset
ends is served normally, except that ``rast_ready`` stays low until the records have been
cleared.

Tile ports
----------

The tile ``zcull_tile`` has one parameter, ``L`` (quad-test lanes, 4, 8 or 16, default 16). Every
port but the clock is registered inside the tile. ``rst`` is synchronous and active high, and one
cycle of it resets the tile. Given the minimum length of ``rst_n``, the top holds it high for at
least 8 cycles, and for at least 10 in functional mode, where the release of ``rst_n`` passes its
synchronizer.

==================  =====  =====  ==============================================================
port                dir    width  function
==================  =====  =====  ==============================================================
``clk``             in     1      core clock
``rst``             in     1      synchronous reset, at least one cycle
``blk_valid``       in     1      a block arrives; the top sends one only while it holds a credit
``blk_pos``         in     6      block position
``blk_cov``         in     64     pixel coverage
``blk_prim``        in     16     primitive ID
``blk_z0``          in     32     plane, 4.28
``blk_dzdx``        in     32     plane, 4.28
``blk_dzdy``        in     32     plane, 4.28
``blk_record``      in     256    the block's record
``blk_cull_en``     in     1      culling enabled for this block
``blk_credit``      out    1      a block has left the tile's input buffer
``upd_valid``       out    1      one update per block, in block order, no backpressure
``upd_pos``         out    6      block position
``upd_changed``     out    1      the record changed
``upd_class``       out    2      0: culled; 1: accepted; 2: straddling; 3: bypassed
``upd_record``      out    256    the updated record
``quad_valid``      out    1      a transfer of one to four quads; sent only while holding a credit
``quad_mask``       out    4      valid slots
``quad_idx``        out    16     quad index, 4 bits per slot
``quad_cov``        out    16     quad coverage, 4 bits per slot
``quad_pos``        out    6      block position
``quad_prim``       out    16     primitive ID
``quad_credit``     in     1      the top has freed one entry of its quad buffer
``scan_en``         in     1      scan shift enable
``scan_in``         in     2      scan chain inputs
``scan_out``        out    2      scan chain outputs
==================  =====  =====  ==============================================================

The tile's input buffer holds 8 blocks, and the top starts with 8 block credits. The top's quad
buffer holds 8 transfers per tile, and the tile starts with 8 quad credits. Credits are restored
by ``rst``.
