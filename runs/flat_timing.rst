Flat timing of the top
======================

The sign-off times each level alone, and the top reads the tile's Liberty views, so its slack
leaves out the paths inside the tiles and the skew between a tile's registers and the top's.
``scripts/flat_timing.py`` times the whole design in OpenSTA instead, one session for each mode
and corner: the top's final netlist with the tile's final netlist under each of its eight
instances, the kit's SS or FF cells, the SRAM's typical view and the top's mode constraints, with
every clock propagated. The same session lists every register pair that meets across a tile pin.

The inputs were copies of the top's sign-off outputs written at 03:13 (``final.v`` and the SS and
FF parasitics) and of the tile's written at 00:57. Both levels' SS and FF files are identical,
because the extraction rules hold one corner.

Parasitics across the tile pins
-------------------------------

Read with ``read_spef -path`` for each tile and then the top's file, every net that crosses a
tile pin keeps only its driver's side. The wire inside the tile (median 0.47 fF, 7.7 fF on
``clk``) or the top's wire outside is dropped, and ``report_parasitic_annotation`` counts those
6,184 nets (773 a tile) as partly annotated. For example, on ``u_tile0/blk_cov[3]`` the driver
saw 0.65 fF where the tile's own file adds 3.27 fF, and the wire delay to the tile's input buffer
read 0.

The script therefore stitches the two files into one before the sessions. Each tile's port net
is joined to the top's net at the pin node, and the tile's other nets and nodes are renamed under
the instance. On the route-stage top, timed at the slow corner in func mode:

=========================  ============  ============  ================
parasitics                 setup WNS     setup TNS     partly annotated
=========================  ============  ============  ================
each level with ``-path``  -520.3 ps     -104,973 ps   6,184 drivers
stitched                   -530.9 ps     -181,607 ps   0
=========================  ============  ============  ================

Results on top_eco_2 (top_flat_2)
---------------------------------

=======  ======  =========  ============  ========  ========  ==========
mode     corner  setup WNS  setup TNS     hold WNS  hold TNS  session
=======  ======  =========  ============  ========  ========  ==========
func     slow    -210.14    -190,715.47   14.16     0         565 s
func     fast    12.09      0             -5.16     -5.58     561 s
shift    slow    -440.10    -2,357.20     14.16     0         541 s
shift    fast    17.99      0             -5.16     -5.58     543 s
capture  slow    -210.14    -191,044.59   14.16     0         586 s
capture  fast    12.09      0             -5.16     -5.58     575 s
bist     slow    -210.14    -191,044.59   14.16     0         588 s
bist     fast    12.09      0             -5.16     -5.58     582 s
=======  ======  =========  ============  ========  ========  ==========

Slack is in ps. Each session ran on one thread, three side by side on a shared machine, and took
about 1.5 minutes to load and annotate, 2.5 more to read the constraints (the port budgets time
the clock), 1.7 for the slack and 3.7 for the crossings. Stitching took a minute a corner. No net was left unannotated, apart from 287 that drive no load.

Port registers
--------------

Every one of the 769 tile pins timed in func mode has a register on both sides. Of the other
five, ``clk`` carries no data, ``scan_en`` and ``scan_out`` are held constant and
``upd_changed`` is left unconnected in the top. In shift mode ``scan_out``
leaves through the tile's lockup latch to the die's port. Insertion is the clock arrival from the
``clk`` port, early to late, and skew is the capture register's arrival less the launch
register's, both taken midway between early and late.

======  ==============  ==============  ==========  =========  ===========  ==========
corner  top insertion   tile insertion  setup skew  hold skew  setup slack  hold slack
======  ==============  ==============  ==========  =========  ===========  ==========
slow    355.2 to 469.9  387.3 to 519.5  -88.9       92.7       -196.0       42.3
fast    213.9 to 284.1  235.5 to 313.9  -59.0       60.6       181.1        -5.2
======  ==============  ==============  ==========  =========  ===========  ==========

The figures are the worst over the eight tiles, in ps, and are the same in every mode. The
slow-corner skew stays below the 170 ps that the tile's port budgets allow for it.

What fails
----------

Setup at the slow corner fails on ``upd_pos`` and ``upd_valid`` from every tile into the record
paths' ``u_port.head_data``, down to -196 ps. The tile's register drives the pin through an
inverter with 129 ps of slew, the top's logic from the pin to the register takes about 480 ps of
the 300 ps that the tile's budget leaves it, and the launch is 105 ps later than the capture. The
top's own sign-off, with the tile's slow view, reads -1.8 ps at the same endpoint
(``g_path[3].u_record_path.u_port.head_data[61]``), so the view is about 190 ps optimistic on
this output.

The worst setup path in func and capture mode (-210 ps) starts at ``rast_cov[473]``, which the
top's sign-off also fails, by -171 ps. Its port budget counts from the register nearest the mean
clock arrival, and in the flat design that mean includes the tiles' registers. The reference pin
became a tile register at 475 ps, where the top's sign-off took ``scan_lockup_15_tile``, so every
port budget here is shifted by the difference between the two.

In shift mode ``scan_out`` from the lockup latches of tiles 2, 3, 5, 6 and 7 reaches the die's
port up to 440 ps after the 3 ns at which the tester's 2 ns budget starts. At the fast corner,
hold fails by 5.16 ps into ``u_tile2/in_block[401]`` from ``blk_cov[49]``, and by 0.42 ps into
``u_tile6`` from ``blk_record[4]``. The top's sign-off reads +6.9 ps of hold in func mode at
that corner.

Not checked
-----------

The crossings were listed with at most eight paths to each endpoint, so a top register fed from
more pins of one tile shows only its worst eight. A latch launching is counted as a register.
Coupling capacitance is grounded. The run times the constraints as they stand in the work tree,
and one attempt failed while they were being edited. The sessions read them after the edit that
holds ``scan_in`` in func mode, and the top's sign-off before it.

Results on top_eco_8 (top_flat_8)
---------------------------------

The first run found 196 ps missing on every tile's ``upd_pos`` and ``upd_valid`` into the top's
port registers, against 1.8 ps in the top's own sign-off. Two causes stood behind it. The tile's
timing views had been written after an extraction that the timer never read, so their clock to
output arcs left out the tile's clock tree and port wires (207 ps where the views written from the
final parasitics give 409 ps, on ``upd_pos[2]`` at the slow corner). And the top's issue decision,
which those pins feed, drove the enables of 182 head registers. The views are now written from the
final SPEF, and the port slots move only a pointer at issue.

On the final layout top_eco_8, with the top's and the tile's sign-off outputs (run top_signoff_2
for the top), two sessions side by side at two threads each:

=======  ======  =========  ==========  ========  ========  ==========
mode     corner  setup WNS  setup TNS   hold WNS  hold TNS  session
=======  ======  =========  ==========  ========  ========  ==========
func     slow    -11.58     -14.61      19.62     0         549 s
func     fast    137.59     0           3.16      0         560 s
shift    slow    423.40     0           19.62     0         483 s
shift    fast    568.18     0           3.16      0         484 s
capture  slow    -11.58     -14.61      19.62     0         535 s
capture  fast    137.59     0           3.16      0         532 s
bist     slow    -11.58     -14.61      19.62     0         542 s
bist     fast    137.59     0           3.16      0         558 s
=======  ======  =========  ==========  ========  ========  ==========

The worst setup path is inside the top, the same as in the top's sign-off: record path 0's read
pointer into its 182-bit read register. Every crossing between tile and top meets setup, with 27 ps
to spare on ``upd_valid`` and ``upd_pos`` at the slow corner. Every session also failed on nine
warnings of its own annotation step, which looked up the net of each constant output port and
found none. The step now skips a driver without a net; that change was not run again in full.

Results on top_final_9 (top_flat_9)
-----------------------------------

After the port slots took a copy of their pointer for each quarter of the bits (commit 0a67f4a),
the final layout top_final_9, with the top's sign-off outputs of run top_signoff_3 and the tile's
of its own sign-off run, gave PASS in every session, with no fault in any log:

=======  ======  =========  ========  ==========
mode     corner  setup WNS  hold WNS  session
=======  ======  =========  ========  ==========
func     slow    16.5       12.2      542 s
func     fast    117.2      1.2       516 s
shift    slow    419.3      12.2      455 s
shift    fast    565.4      1.2       444 s
capture  slow    16.5       12.2      522 s
capture  fast    117.2      1.2       527 s
bist     slow    16.5       12.2      522 s
bist     fast    117.2      1.2       517 s
=======  ======  =========  ========  ==========

Every tile has 769 pins with a register on both sides. Over all modes and tiles, in ps:

======  ==============  ==============  ==========  =========  ===========  ==========
corner  top insertion   tile insertion  setup skew  hold skew  setup slack  hold slack
======  ==============  ==============  ==========  =========  ===========  ==========
slow    370.9 to 468.9  350.2 to 452.9  -60.1       58.7       19.9         83.0
fast    222.3 to 302.8  214.7 to 292.7  -46.3       38.8       154.3        22.1
======  ==============  ==============  ==========  =========  ===========  ==========

Insertion is counted from the ``clk`` port, and skew is the capture register's arrival less the
launch register's. The worst crossing has 19.9 ps of setup and 22.1 ps of hold to spare.

top_flat_12
-----------

On top_final_12 the top's netlist and parasitics come from the short sign-off run top_el_12,
since no whole run of the top has been made on it, and the tile's from its own sign-off run on
the files of commit d84d918. Every session passed with no fault in its log:

=======  ======  =========  ========  ==========
mode     corner  setup WNS  hold WNS  session
=======  ======  =========  ========  ==========
func     slow    1.53       16.77     644 s
func     fast    145.30     7.64      648 s
shift    slow    419.91     16.77     624 s
shift    fast    567.10     7.60      618 s
capture  slow    1.53       16.77     615 s
capture  fast    145.30     7.64      639 s
bist     slow    1.53       16.77     608 s
bist     fast    145.30     7.64      619 s
=======  ======  =========  ========  ==========

Figures are in ps. The worst setup path is inside the top (record path 4's quad read pointer).
A first attempt with the default inputs read the top's netlist and parasitics of an older
layout from the last whole run's folder and reported -11.58 ps; it was discarded.

top_flat_13
-----------

On top_final_13 (files of commit e6a19f9) the top's netlist and parasitics come from the short
sign-off run top_el_13, which judged that layout, and the tile's from its own sign-off run; the
script checked both against the current final DEFs. Every session passed with no fault in its
log:

=======  ======  =========  ========  ==========
mode     corner  setup WNS  hold WNS  session
=======  ======  =========  ========  ==========
func     slow    1.6        16.8      620 s
func     fast    145.1      2.8       642 s
shift    slow    419.1      16.7      600 s
shift    fast    566.8      2.8       621 s
capture  slow    1.6        16.8      518 s
capture  fast    145.1      2.8       521 s
bist     slow    1.6        16.8      510 s
bist     fast    145.1      2.8       506 s
=======  ======  =========  ========  ==========

Figures are in ps. The worst hold path runs from the input ``rast_z0[71]`` to a port slot
register of record path 2 that the ECO moved behind one of its port skew buffers; the top's own
sign-off run reads +7.2 ps as its worst hold. Read on the flat design, the project's files count
the tiles' registers towards the mean clock arrival and take a tile register as the inputs'
reference. Under the resolved hand-off files, which name the top's register, the same flat
design reads +7.17 ps of hold at the fast corner in OpenSTA (run timer_probe_1, record "Two
timers compared"), so the 4.4 ps lie in that choice of reference. At the tile pins, over func, capture and bist:

======  ==============  ==============  ==========  =========  ===========  ==========
corner  top insertion   tile insertion  setup skew  hold skew  setup slack  hold slack
======  ==============  ==============  ==========  =========  ===========  ==========
slow    376.4 to 510.1  368.2 to 468.3  -77.7       76.6       4.6          53.3
fast    229.5 to 326.2  229.5 to 297.7  -48.3       43.2       148.1        23.9
======  ==============  ==============  ==========  =========  ===========  ==========

Endpoints left untimed in shift mode (top_flat_13b)
---------------------------------------------------

Until this run the script did not ask the timer which endpoints no check reached. In shift mode
the constraints hold ``scan_en`` at 1, and with it the test enable SE of the AXI4-Lite clock gate
``u_clock_divider.u_axi_clock_gate.u_icg``. OpenSTA then passes no rising edge from the gate's
CLK to GCLK. Timed alone with the shift constraints at the slow corner, the top's final netlist
had 224 unconstrained endpoints: the AXI4-Lite registers behind that gate, the ``s_axi_rdata``
outputs, the eight record paths' ``read_cull_en`` registers and four lockup latches. With SE set
to 0 there were none. top_flat_13 therefore passed shift mode with those endpoints untimed. The
router's timer propagated the clock through the same gate, and the sign-off's shift timing
reports slack at those registers (for example ``u_axi_regs.w_strb[1]``), so neither the flow nor
the sign-off missed them.

Each session now sets to 0 every clock gate's test enable that the mode holds at 1, and fails on
any endpoint that no check reaches and on any line of the timer's list that it cannot read. The
gate's clock arcs stay as they were, and its enable gets a setup and hold check that an open gate
does not need. On the same inputs as top_flat_13:

=======  ======  =========  ========  =============  ==============  ==========
mode     corner  setup WNS  hold WNS  unconstrained  gates released  session
=======  ======  =========  ========  =============  ==============  ==========
func     slow    1.6        16.8      0              0               617 s
func     fast    145.1      2.8       0              0               620 s
shift    slow    419.1      16.7      0              1               606 s
shift    fast    566.8      2.8       0              1               620 s
capture  slow    1.6        16.8      0              0               665 s
capture  fast    145.1      2.8       0              0               667 s
bist     slow    1.6        16.8      0              0               639 s
bist     fast    145.1      2.8       0              0               681 s
=======  ======  =========  ========  =============  ==============  ==========

The endpoints timed for the first time change no worst slack, and the figures at the tile pins
are those of top_flat_13. The first run with the new check failed both shift sessions on the
timer's warning that SE is held against its propagated value, which the script now expects.

The bad-input test (``make flat-timing-test FLAT_TEST_ARGS=--session``) gained a case that
disables the arc through the same gate in shift mode, where the session must report
unconstrained endpoints, and it does. Its first version did so in func mode, where ``axi_clk``,
generated at the gate's output, still clocked those registers. That session failed on slack
(-244 ps) but listed no unconstrained endpoint, so the case was moved to shift mode. The other
four cases were caught in the same run.

Slew across the levels (top_flat_13c)
-------------------------------------

Each level's sign-off checks slew on its own pins, and the top sees a tile only through its
views. The slew on the tile's clock tree as the top's tree drives it, and on every other pin
inside a tile, was therefore measured nowhere. Each session now reads the slew at every pin of a
clock network (clock buffers, gates, the SRAMs' clock pins and every register's clock pin, at
both levels), and fails if any pin of the flat design is over its limit, which for every pin is
the library's 320 ps. No constraint file of the project sets a lower limit on clock paths. The
list of pins over their limit is written beside each session's results.

On the same inputs as top_flat_13 and top_flat_13b, every session passed with no pin over its
limit:

=======  ======  =========  ========  ==========  ===============  ==========
mode     corner  setup WNS  hold WNS  clock pins  worst clock pin  session
=======  ======  =========  ========  ==========  ===============  ==========
func     slow    1.6        16.8      81,804      120.9            604 s
func     fast    145.1      2.8       81,804      90.8             602 s
shift    slow    419.1      16.7      81,804      120.9            589 s
shift    fast    566.8      2.8       81,804      90.8             590 s
capture  slow    1.6        16.8      81,804      120.9            555 s
capture  fast    145.1      2.8       81,804      90.8             551 s
bist     slow    1.6        16.8      81,804      120.9            554 s
bist     fast    145.1      2.8       81,804      90.8             553 s
=======  ======  =========  ========  ==========  ===============  ==========

The worst clock pin is the input of the clock buffer ahead of record path 0's SRAM pair
(``u_rec_0_0.u_macro_clock_buffer/A``), at 120.9 ps at the slow corner. The run took 22 minutes
at four sessions of two threads.

The bad-input test gained a case, ``weak_clock_root``, that draws the tile's clock root buffer
(``clkbuf_0_clk``, BUFx12f) as the weakest buffer of the library (HB1xp67) in a copy of the
tile's netlist. Its func session at the slow corner reported 40 pins over their limit (in each
of the eight tiles the root's output and the inputs of the four buffers below it, up to
401.2 ps) and failed. It also failed on setup (-185.0 ps) and hold (-57.3 ps), from the late tile
clock. The five other cases were caught again on the new script, the two with sessions
(``unannotated`` and ``unclocked``) in one run beside CI, and all six were caught in one run of
``make flat-timing-test FLAT_TEST_ARGS=--session`` (36 minutes) once the test shared its case
runner with the views test.

Under the resolved constraints (top_flat_13d)
---------------------------------------------

Read on the flat design, the project's mode files count the tiles' registers towards the mean
clock arrival and take a tile register as the reference of every port budget, where the top's
sign-off, which sees the tiles through their views, takes a register of the top. That cost the
4.4 ps of hold between top_flat_13c and the sign-off (record "Two timers compared"). Since
commit 194ae6c ``make flat-timing`` reads the top's resolved hand-off files instead
(``--resolved build/zcull/handoff_sdc``, written by ``make handoff-sdc BLOCK=zcull``, which
``make signoff`` runs first), one for each mode and corner, which name the top's register at
the mean arrival found on the hierarchical layout. The script does not check that those files
were written from the layout that it times; ``make signoff`` writes them just before.

On the same inputs as top_flat_13c, with the scripts of commit 194ae6c, every session passed
with no fault, no unconstrained endpoint and no pin over its slew limit, in 29 minutes at two
sessions of two threads beside a release run:

=======  ======  =========  ========  ==========  ===============  ==========
mode     corner  setup WNS  hold WNS  clock pins  worst clock pin  session
=======  ======  =========  ========  ==========  ===============  ==========
func     slow    0.2        20.1      81,804      120.9            383 s
func     fast    136.9      7.2       81,804      90.8             393 s
shift    slow    419.1      20.1      81,804      120.9            384 s
shift    fast    566.8      7.2       81,804      90.8             388 s
capture  slow    0.2        20.1      81,804      120.9            379 s
capture  fast    136.9      7.2       81,804      90.8             392 s
bist     slow    0.2        20.1      81,804      120.9            435 s
bist     fast    136.9      7.2       81,804      90.8             425 s
=======  ======  =========  ========  ==========  ===============  ==========

Figures are in ps. Setup now reads +0.2 ps (0.25 ps before rounding) at record path 3's
``out_transfer[50]``, the endpoint of the sign-off's worst path (+0.99 ps there), and hold
+7.2 ps, as the sign-off reads it. The figures at the tile pins are those of top_flat_13, since
no register pair across a tile pin has a port budget. The bad-input test now passes the
resolved files as ``make flat-timing`` does, and gained the case ``missing_resolved``, a copy of
the hand-off folder without ``zcull_bist_fast.sdc``, which failed on that missing input. All
seven cases were caught in one run of ``make flat-timing-test FLAT_TEST_ARGS=--session`` (25
minutes, beside a release run), the three with sessions under the resolved files.

Resolved files tied to the layout (top_flat_13e)
------------------------------------------------

Until this run the script did not check that the resolved files had been written from the
layout that it times. Each resolved file now names in its header the digest of the final layout
that it was resolved on (record "Hand-off constraints", section "Each file names its layout"),
and before reading anything the script fails unless every file that it reads names the top's
current final layout, ``build/zcull/final/zcull.def``, with its present digest. The sign-off run
whose netlist and parasitics it reads must already have judged that layout, so the three inputs
now come from one layout.

Run top_flat_13e read the files of run handoff_sdc_3 with the scripts of the commit that adds
this section, on the same layouts as top_flat_13d (top_final_13, files of commit e6a19f9, and
the tile of d84d918), at four sessions of two threads. Every session passed with the figures of
top_flat_13d: setup +0.2 ps and hold +7.2 ps in func, capture and bist mode, setup +419.1 ps
in shift mode, no fault, no unconstrained endpoint, no pin over its slew limit and the worst
clock pin at 120.9 ps (slow) and 90.8 ps (fast). The sessions took 314 to 321 s each, the run
about 13 minutes with the two stitches.

The bad-input test gained the case ``stale_resolved``: a copy of the hand-off folder whose
``zcull_shift_slow.sdc`` names a layout digest changed in its first digit. The script stopped on
that file alone, before any session. The five cases without sessions were caught in one run of
``make flat-timing-test``; the three with sessions were not run again, since the check ahead of
them is the only part of the script that changed.
