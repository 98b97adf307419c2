Tile power grid pitch
=====================

The tile's share of the static IR drop is 0.4% of the supply, 2.8 mV at the typical corner's
0.70 V. The first grid followed the kit's stock pitch of 5.4 um, halved to 2.7 um for the M5 and
M6 straps, and dropped 0.52% on VDD and 0.55% on VSS on the placed tile.

The drop was measured by ``make ir`` on the placed tile: inputs toggle 0.25 times a cycle, the
timer carries that through the logic, and every node of the M6 straps (the tile's supply pins)
is a source, as the sign-off feeds a block over its pins. The tile then draws about 75 mW, of
which sequential cells take 47%. Clock tree power is left out, since the tree is not built at
placement.

The worst drop sat at cells along single rows, not midway between straps, but it fell with
the M5 pitch, so the M2-to-M5 via stacks and the rails between them carry most of it. The M6
pitch does not count, because every M6 node is fed.

========  =========  ========  ========  ===============================
M5 pitch  M5 share   VDD drop  VSS drop  note
========  =========  ========  ========  ===============================
2.7 um    13%        0.52%     0.55%     over the share
1.35 um   25%        0.34%     0.41%     VSS over the share
1.08 um   31%        0.31%     0.26%     chosen
0.9 um    37%        0.27%     0.28%     too much of M5 for signals
========  =========  ========  ========  ===============================

The RTL changed between the first row and the others (netlists of 23,171 and 24,960 cells), so
the first row is the less exact comparison. The M5 share counts each strap pair, 0.12 um wide
with its spacing, against the M5 tracks. The straps are 0.12 um wide because the layer's width
table allows 0.024 um or 0.12 um and nothing between.

The pitch of 1.08 um was taken. With the RTL of the first layout (ae461a404829) the placed tile
drops 0.26% on VDD and 0.28% on VSS at 73.6 mW, and with abca09e29e49 0.30% and 0.31% at
73.8 mW. Both routed without a router violation, so the M5 straps have not cost routability
yet.

Not checked: the drop with the testbench's workload activity and with the clock tree, and the
drop at the final layout, whose fill includes decap cells.
