Top global route
================

``make route BLOCK=zcull`` on the clock tree of top_cts_4 stops in global routing (GRT-0116)
with 260,498 tracks of overflow on 174,842 gcell edges, so detailed routing was not run.

=======  =========  ========  ======  ==================
layer    capacity   demand    use     overflow (sum)
=======  =========  ========  ======  ==================
M2       665,788    404,222   61%     64,826
M3       860,759    603,628   70%     8,706
M4       645,669    484,169   75%     70,649
M5       587,037    339,640   58%     8,119
M6       483,438    423,784   88%     96,188
M7       1,251,424  567,194   45%     8,980
=======  =========  ========  ======  ==================

Nearly all of it is horizontal and lies in the spine, worst in its middle. Across the spine
only M6, and M2 and M4 in the 14 um of rows beside the SRAM rows, run east and west: about
1,250 tracks where a cut crosses the SRAMs. The nets that cross a north-south line through the
spine number 1,150 at x = 50 um, 2,280 at x = 184 um and 1,590 at x = 320 um. Traced back
through buffers at x = 184 um, 787 of them start at the record paths' ``record`` registers and
837 at anonymous logic, most of it the read multiplexers of ``record_ops`` and of the AXI
counters.

The RTL gathers every record path's 256-bit record into ``record_ops`` (``mnt_rdata_all``,
2,048 bits) and every tile's 192 counter bits into the AXI read multiplexer at the east end,
so the middle of the spine carries about four tiles' worth of each. A save reads one tile at
a time, so a 256-bit bus that each record path ORs its own record into on its way east, and a
32-bit counter bus built the same way, would cut the crossing by about 1,500 nets.

The floorplan alone does not reach zero. With the spine raised to 91.8 um (a die of 266.8 um)
and the M6 straps back to 5.4 um, the overflow on an earlier netlist fell from 208,466 to
39,519 tracks, with new vertical overflow in the channels between the north tiles.

==========================================  ==============  ============================
run                                         overflow        note
==========================================  ==============  ============================
first grid, spine 70.2 um                   208,466         earlier netlist
spine 91.8 um, M6 5.4 um                    39,519          earlier netlist, experiment
chosen grid, spine 70.2 um (top_route_4)    260,498         M5 1.08 um costs M3 and M4
==========================================  ==============  ============================

Not checked
-----------

Detailed routing, extraction, final and views of the top. The layer adjustment of 0.25 was not
varied, since the demand exceeds the raw capacity.
