Two timers compared
===================

Two timers read this design. OpenSTA times it in the sign-off command and in the project's flat
timing, views and hand-off constraints checks. The router's timer times it in the flow, where
it drives repair, and it wrote the Liberty views of both levels. The views check had left its
largest difference untraced: the top's slow view is 19.18 ps more pessimistic than the netlist
on hold at ``rast_dzdy[113]`` (record "Timing views of both levels"). ``make timer-probe``
(``scripts/timer_probe.py`` and ``scripts/timer_probe.tcl``) times the same paths in both timers:

- views: the top's final netlist and parasitics with the tile's slow view and the views'
  constraints, every data input at the clock's edge as the views check has it, and the hold
  slack at ``rast_dzdy[113]``;
- flat: the top with its eight tiles as netlists and the sign-off's parasitics, stitched by
  ``make flat-timing``, under the resolved hand-off constraints of func mode (of every mode from
  timer_probe_2 on), at the slow and fast corners: the worst setup and hold slack of the design,
  and the worst setup slack at an output;
- mode (own-func from timer_probe_2 on): the same flat design at the slow corner under the
  project's own func constraints, whose reference register at the mean clock arrival is
  measured on that design.

It also counts the cells of each final netlist with two or more inputs on one net. It is a
probe, not a check: it passes no judgement on the figures, and fails where a session cannot run,
an input is missing or a figure is left out.

Run timer_probe_1
-----------------

On the final layouts of both levels (top_final_13 from the files of commit e6a19f9, the tile
from those of d84d918), with the scripts of commit 6f70f9a, three sessions of four threads side
by side, in about 7 minutes. "outputs" is the worst setup slack at an output port:

=====  ======  =======  ==========  ===============  ==========  ===========================
probe  corner  check    OpenSTA     router's timer   difference  endpoint (router's timer)
=====  ======  =======  ==========  ===============  ==========  ===========================
views  slow    hold     -251.40 ps  -270.58 ps       -19.18 ps   ``rast_dzdy[113]`` (input)
flat   slow    setup    +0.25 ps    -0.01 ps         -0.26 ps    record path 3,
                                                                 ``out_transfer[50]``
flat   slow    hold     +20.08 ps   +20.04 ps        -0.04 ps    record path 3, ``slot[2][2]``
flat   slow    outputs  +43.28 ps   +2.20 ps         -41.08 ps   ``sc_idx[46]``
flat   fast    setup    +136.95 ps  +136.67 ps       -0.28 ps    record path 1,
                                                                 ``out_transfer[9]``
flat   fast    hold     +7.17 ps    +7.15 ps         -0.02 ps    record path 2,
                                                                 ``slot_data[313]``
flat   fast    outputs  +153.53 ps  +143.90 ps       -9.63 ps    ``s_axi_wready``
mode   slow    setup    +1.60 ps    -20.79 ps        -22.39 ps   ``sc_idx[46]`` (output)
mode   slow    hold     +16.78 ps   +12.16 ps        -4.62 ps    record path 3,
                                                                 ``out_transfer[2]``
mode   slow    outputs  +18.91 ps   -20.79 ps        -39.70 ps   ``sc_idx[46]``
=====  ======  =======  ==========  ===============  ==========  ===========================

Run timer_probe_bad, the same with ``--handoff-sdc`` naming a missing folder, failed on the
missing files of both flat sessions of each timer, as it must.

Run timer_probe_2
-----------------

The probe of commit c7dc954 times the flat design under the resolved files of all four modes,
and sets a clock gate's test enable held at 1 to 0 in both timers, as flat timing does, so
that OpenSTA also times the registers behind the AXI4-Lite gate in shift mode. Two sessions of
three threads, beside a CI run, in about 20 minutes. The views and own-func rows and the func
rows gave the figures of timer_probe_1 again. The other modes, worst slack in each timer:

=======  ======  =======  ==========  ===============  ==========  ==========================
mode     corner  check    OpenSTA     router's timer   difference  endpoint (router's timer)
=======  ======  =======  ==========  ===============  ==========  ==========================
shift    slow    setup    +419.05 ps  +410.11 ps       -8.94 ps    TAP ``dr_shift[31]``
shift    slow    hold     +20.08 ps   +20.04 ps        -0.04 ps    record path 3, ``slot[2][2]``
shift    slow    outputs  +829.74 ps  +767.81 ps       -61.93 ps   ``s_axi_wready``
shift    fast    setup    +566.77 ps  +562.68 ps       -4.09 ps    TAP ``dr_shift[31]``
shift    fast    hold     +7.17 ps    +7.15 ps         -0.02 ps    record path 2,
                                                                   ``slot_data[313]``
shift    fast    outputs  +899.93 ps  +863.42 ps       -36.51 ps   ``s_axi_wready``
capture  both    all      as func     as func                      as func
bist     both    all      as func     as func                      as func
=======  ======  =======  ==========  ===============  ==========  ==========================

In capture and bist mode every figure and endpoint equals func mode's, to the hundredth of a
picosecond, in both timers: the worst paths of those modes are the func mode's, whose
constraints differ from theirs only in the reset, test-mode and BIST select paths.

Joined inputs
-------------

The views probe's difference lies in one cell. On the hold path from ``rast_dzdy[113]`` to
record path 3's ``slot_data[17]``, ``_107722_`` is an ``AO32x1`` whose inputs A2 and A3 are
both on ``net33711``. From A2 to Y, OpenSTA gives 54.77 ps at an input slew of 91.8 ps, and
the router's timer 36.04 ps at 91.9 ps; every other stage of the path differs by less than
0.3 ps. The router's timer counts the two inputs as switching together, and a falling pair
opens two pull-up devices at once, which is the faster edge; OpenSTA times one input at a time,
as the Liberty tables are characterized. The views, written by the router's timer, therefore
carry the shorter delay, and are pessimistic on hold by that much against OpenSTA's timing of
the netlist. The other large differences of the views check were not traced one by one.

Synthesis leaves many such cells, mostly three-input AND-OR and OR-AND gates with two inputs
joined:

======  ================================  ===========  ====================================
level   cells with inputs on one net      pins         most common
======  ================================  ===========  ====================================
tile    3,439                             10,038       OA332x1 (857), AO32x1 (826 RVT, 593
                                                       LVT)
top     10,682                            25,756       AO32x1 (4,888), AO332x1 (2,024),
                                                       OA332x1 (1,249)
======  ================================  ===========  ====================================

The sign-off's timer, OpenSTA, times each of these cells with one input switching. On the worst
paths of the flat design, under the hand-off constraints, the two timers agree within 0.3 ps,
and the router's timer reads -0.01 ps of setup at ``out_transfer[50]``, the endpoint of the
open item ``zcull_eco_setup``, where OpenSTA reads +0.25 ps. Each figure is a timer's worst over
every endpoint, so in every mode, with joined inputs counted as switching together, no endpoint
has less than +7.15 ps of hold at the fast corner, and none misses setup at the slow corner by
more than 0.01 ps (timer_probe_2). The two timers were not compared endpoint by endpoint.

Reference register of an output
-------------------------------

Every output's budget counts from the clock pin of the register at the mean clock arrival
(``-reference_pin``), and the two timers take different arrivals there for the setup check.
OpenSTA takes the reference register's late arrival, with the 1.05 derate, as at the launching
register, and no common-path credit. The router's timer takes its early arrival, with the 0.95
derate, and credits the common path. Under the resolved hand-off files, which name the top's
register found on the hierarchical layout (``g_path[4].u_record_path.update_class[1]`` at the
slow corner), that leaves ``sc_idx[46]`` with +43.28 ps in OpenSTA and +2.20 ps in the router's
timer: about 40 ps, the derates' spread over the clock path that the two registers do not share.

Under the project's own func file, read on the flat design, the tiles' registers count towards
the mean, and the register chosen lies in a tile (``u_tile0/u_buffer.slot[5][200]`` in the
router's timer and ``slot[2][414]`` in OpenSTA), whose clock arrives about 24 ps earlier. The
same output then has +18.91 ps in OpenSTA and is 20.79 ps short in the router's timer. This is
why a chip team should time the block from the resolved hand-off files, not from the project's
own, which measure the mean again on whatever design they are read with (Integration notes,
section "Hand-off views"), and why the project's flat timing reads them since commit 194ae6c
(record "Flat timing of the top"). The sign-off and the project's checks take OpenSTA's reading; the
flow's own timing of the top, in the router's timer, met every output (its worst slack, -0.2 ps,
lies at an input path, the open item ``zcull_eco_setup``).

Not run
-------

The typical corner was not probed. The sign-off command's timing was not run with the router's
timer.
