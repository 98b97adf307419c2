Top power grid
==============

The top's share of the static drop is 2.0% of the supply, 14 mV at the typical corner's 0.70 V,
on each rail. The sign-off feeds each net only at its own bumps, 50 um apart with VDD and VSS
alternating, as points over each bump's pad on the M9 straps below it, so the drop here is the
spreading from each pad through M9 and M8, the stack down to M5 and the rails.

The drop was measured by ``make ir`` on the placed top: inputs toggle 0.25 times a cycle and
the timer carries that through the logic (194 mW in the top's cells), each SRAM counts 2 mW and
each tile 74 mW, its own placed power at the same activity, so 850 mW in all. The feed points
are those that the floorplan writes for the sign-off (``power_sources.toml``): an 8 by 5 array
of bumps centred on the die, nine points on three straps under each pad. M8 and M9 take the
extraction rules' 8.4e-3 and 8.9e-3 kohm/um, as the platform has none.

These runs are of the first floorplan, with a 70.2 um spine and a die 245.16 um high, which holds
five rows of bumps. The final floorplan, with a 91.8 um spine, is 266.76 um high and holds six
rows, 48 bumps; the pads of its north and south rows overhang the die, so those bumps are fed at
six points each.

=====================================================  ========  ========  =====================
grid                                                   VDD drop  VSS drop  note
=====================================================  ========  ========  =====================
M5 2.16, M6 5.4, M7 10.8 um; M8 and M9 1.6 um on       2.80%     3.04%     first floorplan
5.2 um; 16 um pads
the same, M8 and M9 without resistance                 0.86%     0.82%     mesh share about 2%
25 um pads                                             2.50%     2.41%
M8 and M9 0.48 um on 1.2 um, 25 um pads                2.27%     2.42%
and M6 2.7, M7 5.4 um                                  1.80%     2.13%
and M5 1.08 um                                         1.71%     2.01%     before the RTL change
and the tiles' grid halo of 0.3 um, new RTL            1.68%     1.97%     chosen
=====================================================  ========  ========  =====================

With the tiles at 13.2 mW each, their area at the 2 W/mm2 of the design review, the chosen
grid drops 1.25% on VDD and 1.19% on VSS, and the worst nodes move from the die's corners into
the spine. At 74 mW a tile the worst nodes lie at the corners of the die, where a rail's
nearest bumps stand 50 um away on two sides only.

The mesh is the larger share: with M8 and M9 taken as ideal the drop fell to 0.86%. Wider pads
lower the spreading resistance at each bump, and straps of 0.48 um at 0.12 um spacing fill 40%
of each layer with each net, against 31% for 1.6 um straps, which need 1.0 um of spacing by the
LEF's table. The M5 straps of the spine follow the tile's pitch of 1.08 um. The tiles' grid
keeps a halo of 0.3 um, so that no M5 strap of the spine ends against a tile's M5 pin.

The grid costs routing: M5 straps take 25% of M5 in the spine, M6 straps 32% of M6, M7 straps
25% of M7 over the tiles, and the denser via stacks took 11% of the M3 and M4 capacity in the
global router's count.

Final floorplan
---------------

Run top_place_ir_1 (``make BLOCK=zcull_tile final views``, then ``make ir BLOCK=zcull``, on the
flow files of commit c47cb02) measured the same load on the placement that the final layout
top_final_13 is built from (place DEF sha256 96df0363...): the 91.8 um spine with the M5 straps
at 2.16 um and the M6 straps at 5.4 um, and the 8 by 6 array. The top's cells draw 231.5 mW,
the tiles and SRAMs 656 mW, 883 mW in all.

=====================================================  ========  ========
load                                                   VDD drop  VSS drop
=====================================================  ========  ========
tiles at 74 mW, SRAMs at 2 mW                          2.49%     2.00%
=====================================================  ========  ========

VDD is over the top's 2.0% share at this load. Its worst node lies in the north-west corner of
the die (11.2, 262.2 um), under the port strip, where the bump of the corner is a VSS bump and
the nearest VDD bumps stand 50 um away. The sign-off, at the workload's activity, reads 1.12%
on VDD and 1.21% on VSS on the final layout (top_signoff_5).

Not checked
-----------

The sign-off's own drop, which takes M8 and M9 at 0.401 ohm a square (about 20% above the
extraction rules): with that value the chosen grid reads 1.89% and 2.19% here at 74 mW a
tile, over the limit on VSS. No run with the
workload's activity, the clock tree or decap, and no current-density check.
