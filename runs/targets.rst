Targets outside the sign-off command
====================================

``scripts/check_targets.py`` measures the targets that the sign-off command does not: the SLVT
share and the hold-buffer area at each level and over the chip, the balance of the top's 16
scan chains, the tile's utilization and the channels between the tiles. It reads the final DEF
of each level, the cell and macro LEFs and the top's chain report, and fails on any target
missed and on any input that cannot be read in full.

The script was first written against the tile's final layout and a copy of the top's routed
DEF of top_route_8. The figures below are from the final layouts of both levels: the tile's
sign-off layout and the top's final layout top_final_13 (files of commit e6a19f9), which both
passed sign-off. Every figure that the flow also reports agrees with the final summaries of the
two levels. On top_final_9, the first top that met timing, the top stood at 15.16% SLVT and
2.71% hold buffers. The flow changed in many ways between the two layouts (see the record of the
top's timing closure), and which change moved these shares was not traced.

Results
-------

==================  ====================  ========  ========  ========
target              limit                 tile      top       chip
==================  ====================  ========  ========  ========
SLVT share          at most 25% of cells  7.03%     9.59%     7.96%
hold-buffer area    under 7%              1.13%     4.44%     2.16%
chain balance       within 2%                       0.02%
utilization         72% +- 2 points       73.57%
channels            at most 8 um                    7.776 um
==================  ====================  ========  ========  ========

::

  PASS slvt_tile          7.03% SLVT of 25593 cells (limit 25%)
  PASS slvt_top           9.59% SLVT of 117274 cells (limit 25%)
  PASS slvt_chip          7.96% SLVT of 322018 cells (limit 25%)
  PASS hold_buffers_tile  1.13% of 4624.8 um2 cell area in hold buffers (limit under 7%)
  PASS hold_buffers_top   4.44% of 16720.4 um2 cell area in hold buffers (limit under 7%)
  PASS hold_buffers_chip  2.16% of 53719.0 um2 cell area in hold buffers (limit under 7%)
  PASS chain_balance      16 chains of 4545 to 4546 flops, shortest 0.02% under the longest (limit 2%), all 72733 scan flops
  PASS tile_utilization   73.57% of the core in cells and taps (target 72 +- 2 points)
  PASS tile_channels      widest channel 7.776 um (limit 8 um)
  check_targets: all 9 targets met

Counting
--------

Cells are the standard cells without fill, decap cells and taps. The SRAMs and tiles are not
cells. The chip counts the top's cells and eight times the tile's. Hold buffers are the
instances that hold repair names ``hold<N>``, taken at their LEF area.

The utilization target is read as the tile's design point, since the specification gives one
figure and no bound. The floorplan sizes the tile's core so that cells and taps fill 72% of it
before repair, and repair then adds cells, so a band of 2 points either side is allowed. This
is the band that the floorplan check applies at placement. Cells and taps are counted over the
area of the rows, as the flow's own summary counts them. Without the taps the tile stands at
73.10%.

The chain report is written at placement. Its total must equal the scan flops found in the
final layouts (the top's and eight tiles'), so that a stale report fails.

Bad inputs
----------

``python3 tests/targets/run.py`` derives bad inputs from the good ones in a temporary folder
and expects the check to fail on each, with the named target reported as FAIL. It passed on
the inputs of top_final_13, with every one of its 24 cases as expected.

==================================  ======================================================
case                                check reports
==================================  ======================================================
tile SLVT at 24.9%                  every target PASS
tile SLVT at 25.1%                  FAIL slvt_tile 25.10%
tile buffers and inverters as hold  FAIL hold_buffers_tile 9.84%
u_tile1 2 um east                   FAIL tile_channels 9.776 um
u_tile2 2 um north                  FAIL tile_channels, tiles in 3 rows
tile core 10 rows shorter           FAIL tile_utilization 76.16%
chains 0 and 1 moved 100 flops      FAIL chain_balance 4.31%
chain 15 one flop longer            FAIL chain_balance, 72622 of 72621 scan flops
no chain report, LEF or layout      FAIL, not measured
tile layout cut short               FAIL, no END DESIGN
==================================  ======================================================

Not checked
-----------

The chains are not traced on the final layout, only counted against it; the scan shift
simulation traces them. No SDC of the project limits the slew on clock paths, so the limit on
every clock pin is the library's 320 ps. Each level's sign-off checks it on that level's pins,
and flat timing checks it on every pin of both levels together ("Flat timing of the top",
section "Slew across the levels": at most 120.9 ps on a clock pin in top_flat_13c, none over).
