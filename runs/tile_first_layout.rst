Tile first layout
=================

The tile's RTL (state ae461a404829 of ``rtl/tile``, L = 16) was taken from synthesis to a
routed and extracted layout with the flow SDC ``constraints/zcull_tile/flow.sdc``.

Size
----

Synthesis gave 22,889 cells and 3,835 um2, 6,580 of them flip-flops. The scan flops add
480 um2, and 4% is kept for repair buffers, so the core is 6,327 um2 (80.8 x 81.5 um die).
The plan's estimate was 36,000 cells, and the tile has 36% fewer cells, but its placed area of
4,503 um2 is close to the plan's 4,500 um2, because a sixth of the area is in flops.

Results
-------

=========  ======  ==============  ========  =====  =========  =======  ========
stage      cells   utilization     setup     hold   SLVT       hold     router
                                   WNS (ps)  (ps)   share      buffers  DRC
=========  ======  ==============  ========  =====  =========  =======  ========
place      24,356  71.6%           +33.4     +3.1   6.2%       0%       -
cts        25,082  73.1%           +25.0     +6.2   6.0%       0.65%    -
route      25,394  73.4%           +11.4     +8.3   6.2%       1.0%     0
final      25,394  73.4%           +16.5     +8.2   6.2%       1.0%     0
=========  ======  ==============  ========  =====  =========  =======  ========

Setup is at the slow corner and hold at the fast one, with 5% derates and 20 ps (setup) and
8 ps (hold) of uncertainty; placement and CTS on estimated wires, route on global routes,
final on extracted parasitics. Synthesis allowed RVT and LVT; SLVT came from repair alone.
The tree has 350 buffers, 171 to 178 ps of latency and 7 ps of skew at the slow corner.

The worst paths at the final layout all meet, and fall in three groups:

- ``setup_plane`` to ``lane_min`` and ``lane_max`` (+16.5 ps): the 36-bit column and row sum,
  clamp and bucket of ``depth_bucket``, sixteen lanes of ``plane_eval``.
- ``u_buffer.head_data`` to ``setup_plane`` (+18.4 ps): the 8-slot read of ``block_buffer``
  followed by the three-operand sums of ``plane_setup``.
- ``u_recompactor.read_ptr`` to ``u_recompactor.active_left`` (+18.5 ps): the select loop of
  ``recompactor``.

Faults met
----------

With the scratch SDC, the worst path at placement ran from the lockup latch at the end of
chain 0 to ``scan_out[0]`` (-97.5 ps), and from ``scan_en`` through the output gate
(-193.4 ps). Both hold only in shift. The flow SDC gives ``scan_out`` an output delay of 0
from the falling edge of the latch, and they then met.

The first final report gave -21.8 ps of hold at the slow corner. The router's
``extract_parasitics`` does not annotate timing by itself, so that report had no wires.
With the SPEF read back for each corner (``read_spef -corner``), slow hold is +18.7 ps and fast
hold +8.2 ps. ``final.tcl`` now does so.

Global routing ended with an overflow of 31 tracks on 30 gcell edges, and the tightest area
near the centre at 107%. Detailed routing converged to 0 violations in 7 iterations.

A later state of the RTL (abca09e29e49, ``tile_final_3`` in the table of runs) went through
the same flow to 25,593 cells, 73.6% utilization and +7.6 ps at the final layout, with a new
group at +17.9 ps from ``lane_max`` to ``upd_class`` (the class decision of ``coarse_test``).
Its placed tile drops 0.30% on VDD and 0.31% on VSS.

Not checked
-----------

``signoff run --early`` on the placed tile fails its sdc group, because the sign-off
configuration has no ``[[timing.port]]`` entries yet; lock, placement (taps), exceptions and
constrained pass. No full sign-off run, equivalence check or scan flush was made.
