Design review
=============

The architecture of Euphrates-ZCULL was reviewed before design work by working concrete cases
through it. Each row below is a fault that the review showed, with the fix now in the
specification and the test or check that covers it. Rows S1 and S2 come from a second review of
the fixed architecture, and row L1 from the top's first layout, which changed the architecture
of the save path. Counterexamples C1 to C10 are those of the record path models, which the
specification lists under Record loop.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After a clear every maximum is 0xFFFF. A flat primitive at depth 0xFFFF8000 rounds to
       bucket 0xFFFF, equals the maximum and is culled, although it passes the less-than test.
     - high
     - Maxima are truncated buckets, and a cull needs the bucket of the minimum to be strictly
       above the maximum, so 0xFFFF never culls.
     - testbench run depth (maxima 0, 0xFFFE and 0xFFFF against planes one bucket below, at and
       above them, and the primitive at 0xFFFF8000 on cleared records), reference model
   * - R2
     - With ``z0`` in 0.32 two's complement, which spans only [-0.5, 0.5), a primitive at 0.75
       reads as -0.25, is accepted and writes zero maxima, and a later visible primitive at 0.5 is culled. A plane
       extrapolated to an uncovered pixel (0, 0) leaves [0, 1) as well.
     - high
     - Coefficients are 4.28 two's complement. Plane depths are formed on 37 bits and clamped to
       [0, 1) before bucketing.
     - testbench run depth (depth 0.75 then 0.5, planes that leave [0, 1) at uncovered pixels,
       extreme slopes, random planes against the model)
   * - R3
     - With ready registered in the tile and again in the top, the blocks issued in the two
       cycles after a tile stalls reach a full tile and are lost. Their positions stay in the
       scoreboard, and the next block at either position waits forever. The shader-core stream
       has the same fault.
     - high
     - Credits on the block stream and the quad stream, with 8-entry buffers that cover the
       round trip.
     - testbench runs backpressure and rates, ``make model`` (counterexample C4)
   * - R4
     - A (position 5) is issued at edge 0, X (position 9) at edge 1 and B (position 5) at edge 8.
       The SRAM captures B's read and A's write together and returns the old word, and the update
       register then holds X, so B's record at edge 9 has no source of A's data.
     - medium
     - A write register holds the last record written for one more cycle, as the third source of
       the top record register.
     - testbench run order (this spacing), ``make model`` (counterexample C1)
   * - R5
     - At the tile's ports a culled block looks like a straddling block with no survivor, and an
       accepted block like a straddling block with four quads, so the top cannot count classes.
     - medium
     - The update carries the block's class.
     - testbench runs registers and workload (counters against the model)
   * - R6
     - The AXI clock divider was reset by ``rst_n`` inside the block, so the chip could not align
       its AXI clock. On the wrong phase an AXI input has 140 ps where the constraints allow 810,
       AXI flip-flops are never reset when both resets end together, and ``rst_n`` alone freezes
       AXI handshakes mid-transfer.
     - high
     - ``axi_clk_en``, the chip's divide-by-two phase, is an input that enables the clock gate.
       The divider has no register and no reset, and ``axi_clk`` runs through ``rst_n``.
     - testbench run resets (each reset alone in mid-traffic, all together, an access in the
       first cycle after each), testbench run crossing
   * - R7
     - With ``bist_active`` held at 0 in func and 1 in bist, its own select paths to the 32 macros
       are untimed in every mode, and a far macro may take a functional write as BIST starts.
       With ``scan_en`` held at 1 in the flow's constraints, repair never sees the shift hold
       paths behind clock gates.
     - medium
     - ``bist_active`` is left free in the bist mode. The flow's constraints leave ``scan_en``
       free, and the sign-off modes hold it.
     - sign-off timing in bist mode (top_signoff_5), and flat timing of shift hold at FF
       (top_flat_13b, 2.8 ps to spare)
   * - R8
     - A BIST run during traffic lets updates from blocks in the loop overwrite March words, and
       a save in progress copies March data to tile memory. After March C- every maximum is 0,
       so every later block is culled.
     - medium
     - BIST passes the quiesce gate of save and restore, and ends by clearing every record.
     - testbench runs bist (started in mid-traffic and during a save, records 0xFFFF after it)
       and resets, ``make model`` (counterexamples C5 to C7)
   * - R9
     - At about 2 W/mm2, with VDD and VSS bumps alternating on 50 um, one feed point per bump
       gives about 6% drop in the top and feeds over the pads about 3%, against the top's share
       of 1.9%.
     - high
     - Bumps feed the grid over their pad footprint, M8 and M9 form a dense mesh, and the split
       is 2.0% in the top and 0.4% in the tile.
     - IR runs on the placed tile and on the top's first floorplan (0.31% and 1.97% on the worse
       rail, records Tile power grid pitch and Top power grid), sign-off ir at both levels (0.11%
       in the tile, 1.21% in top_signoff_5)
   * - R10
     - The kit's SRAM Liberty charges 1.345 pJ per edge on each of two clocks, 7.8 mW per macro
       and 253 mW in all, where each SRAM counts 2 mW.
     - high
     - The flow reads a run-time copy of the Liberty without its energies, made by a committed
       script that gives the reason, and the limits add 2 mW per instance.
     - sign-off power (64 mW in macros, an estimate)
   * - R11
     - About 2,500 SRAM inputs each miss the 50 ps hold by about 22 ps at FF. That takes about
       5,000 buffers, 6% of the top's area before shift hold adds about 4%, and the 7% limit is
       exceeded.
     - medium
     - The SRAM clocks are an early branch of the tree, about 30 ps ahead of their channel
       registers at FF.
     - hold-buffer area check at both levels (1.75% of the top's cell area in top_cts_4, where
       the SRAM clocks lead by 28 to 59 ps, and 4.44% on top_final_13), flat hold at FF
       (top_flat_13b, 2.8 ps to spare)
   * - R12
     - 4,500 um2 of cells at 72% is a 79 um square, not 85 um. An 85 um tile is 62% utilized,
       and the die was overstated by 12%.
     - medium
     - The tile is sized from its synthesized area at 72%, and the die from the tiles (planned
       at about 340 x 240 um, built at 368 x 245 um).
     - floorplan check in CI (utilization, 73.6% in tile_final_3)
   * - S1
     - A core reset during a BIST run or a restore leaves records that no longer describe the
       scene (all maxima at 0 in mid-March, or a mix of old and new records), and these cull
       visible blocks after the reset.
     - high
     - Every record is cleared to 0xFFFF after each release of ``rst_n``, in 64 cycles on all
       tiles at once, before ``rast_ready`` rises.
     - testbench run resets
   * - S2
     - The effect of a cleared global or tile enable was not defined, so the testbench and the
       RTL could disagree on what a disabled tile sends and writes.
     - medium
     - A disabled tile bypasses. Every covered quad is forwarded, the records are unchanged, the
       enable is sampled once per block at issue, and both enables reset to 0.
     - testbench run bypass
   * - L1
     - Every record path sent its 256-bit record register to the save engine at the east end of
       the spine, and every tile's 192 counter bits went to the register read mux there. In the
       top's first layout 2,280 nets crossed the middle of the spine against about 1,250
       horizontal tracks, and global routing overflowed (run top_route_4).
     - high
     - Save reads return on one 256-bit chain along the spine (tiles 0, 4, 5, 1, 2, 6, 7, 3),
       registered after tile 1 and in the save engine, four cycles after the request. The
       counters sit at the east end and each tile sends seven registered event bits. 630 nets
       cross the middle in synthesis.
     - testbench runs saverestore, workload, bist and resets (every saved record compared); the
       top's global route
