Sign-off runs of the top
========================

Three whole runs of the sign-off command judged the routed top, and three short runs (timing and
electrical checks, with equivalence in the first) judged the layouts that followed. The first two were stopped once
the layout under them had been replaced, after their timing, electrical and most other checks had
reported; the third ran to its end in 118 minutes.

==============  ============  ==================================================================
run             layout        outcome
==============  ============  ==================================================================
top_signoff_1   top_eco_2     setup -612 ps (scan_in in func mode), shift scan_out -428 ps,
                              removal -6 ps, slew on 7 pins, constant outputs and a reset
                              crossing not listed; stopped after 2,900 s
top_signoff_2   top_eco_8     setup -11.6 ps on three endpoints, slew on 16 pins, equivalence at
                              the tiles' scan inputs; stopped after 3,400 s
top_signoff_3   top_final_9   see below
==============  ============  ==================================================================

The first run's timing misses came from the constraints and the chains, not the layout: func
mode timed ``scan_in`` to the first flop of each chain, shift mode gave each tile's ``scan_out``
half a cycle to the die's port, and the removal of ``rst_n`` was checked at the bypassed
synchronizer. The second run's setup miss was record path 0's read pointer, which selected all
182 bits of the port slots; the RTL now copies it for each quarter of the bits. The top's timing
record has the layout runs between them.

top_signoff_3
-------------

::

  PASS  size         2 of 2 items passed, 55 s
  PASS  placement    4 of 4 items passed, 78 s
  PASS  structure    7 of 7 items passed, 85 s
  PASS  design       14 of 14 items passed, 106 s
  PASS  grid         7 of 7 items passed, 359 s
  PASS  crossings    14 of 14 items passed, 471 s
  PASS  bench        16 of 16 items passed, 664 s
  PASS  macros       11 of 11 items passed, 725 s
  PASS  lvs          7 of 7 items passed, 825 s
  PASS  power        4 of 4 items passed, 842 s
  PASS  ir           2 of 2 items passed, 1372 s
  PASS  coverage     3 of 3 items passed, 1372 s
  FAIL  rtl          4 of 6 items passed, 1468 s
        error registers: 1 of 20149 registers' next states are undecided, with differences
              elsewhere: g_path[6].u_record_path.ev_hazard
        fail macros: 16 of 8176 macro inputs differ from the RTL: u_tile7/scan_in[0], ...
  FAIL  equiv        5 of 6 items passed, 1615 s
        fail macros: 16 of 8176 macro inputs differ from the synthesised netlist: u_tile7/scan_in[0], ...
  FAIL  electrical   20 of 25 items passed, 1838 s
        fail slew/func/SS: 1 pins over; worst rebuffer1098/A 0.3232 ns (at most 0.32)
        fail port_buffers: 2 ports meet logic with no buffer or pad between: axi_clk_en, rast_z0[31]
  PASS  slack        84 of 84 items passed, 1846 s
  PASS  corners      17 of 17 items passed, 1846 s
  PASS  gatesim      24 of 24 items passed, 2703 s
  PASS  routing      6 of 6 items passed, 2946 s
  PASS  exceptions   3 of 3 items passed, 6814 s
  PASS  clocks       41 of 41 items passed, 6815 s
  PASS  constrained  33 of 33 items passed, 6815 s
  PASS  sdc          39 of 39 items passed, 6827 s
  PASS  drc          3 of 3 items passed, 6874 s
  PASS  mutants      2 of 2 items passed, 7062 s
  FAIL  levels       0 of 1 items passed, 0 s
        fail zcull_tile: no run of its own has judged this GDS; see 'signoff help levels'
  PASS  goals        1 of 1 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for zcull: run once with --record, and commit it
  SIGNOFF FAIL zcull (not signed off): 24 passed; failed: equiv, rtl, electrical, levels, record

The equivalence misses are the tiles' ``scan_in`` pins, which the chains rewire from the top's
``scan_in`` ports to the lockup latches. The configuration can name inserted ports, not the pins
of a hardened block, so these stay open as a limit of the command. The RTL check also left one
register's next state undecided, which it reports with those differences. The project's own
equivalence check, with those pins left free, proves the same netlist equal to the RTL.

The levels and record items come from how the run was set up, not from the layout. The top was
built in a second checkout of the same commit, which built its own copy of the tile: that
copy's GDS matched the judged tile in its layout but not in its file, whose stream carries the
time of writing, and the run was started without --record. Both need the tile's run and the
top's on one build, as ``make signoff`` does.

Afterwards the tile's whole sign-off ran again on the tile of the main build (SIGNOFF PASS, with
--record), and the levels check of the top, run alone against it, passed. The record item needs
a whole run of the top with --record.

Short runs after top_signoff_3
------------------------------

The misses of top_signoff_3 were mended in the flow, and each new layout was judged by the
electrical and slack checks alone (``--only electrical,slack``, about 14 minutes each).

=============  ============  ==================================================================
run            layout        outcome
=============  ============  ==================================================================
top_el_10      top_final_10  port buffers, equiv and rtl pass; setup -13.6 ps on a north input,
                             three pins up to 392.1 ps over the slew limit
top_el_11      top_final_11  setup -9.0 ps on a north input, three slew pins up to 370.8 ps
top_el_12      top_final_12  electrical 25 of 25 and slack 84 of 84 pass: setup +0.46 ps, hold
                             +7.9 ps
=============  ============  ==================================================================

``axi_clk_en`` had no port buffer because its only load is the clock gate's enable, which is
dont_touch, and ``buffer_ports`` passes over such an input. ``rast_z0[31]`` lost its buffer to
the repair after the clock tree. The top now puts a buffer at each such pin and holds every
port's net and input buffer as dont_touch from placement on.

In top_el_10 the tiles' ``scan_in`` pins are held at 0 under ``[[inserted]]`` (``hold`` takes
instance pins), and equiv and rtl pass with no register left undecided. The earlier reading of
the configuration, that only ports could be named there, was wrong.

The setup misses came from the flow's parasitics. On the worst path of top_final_10 the flow's
own timing read +14.3 ps, the same timer with the sign-off's SPEF -4.9 ps, and the sign-off
-13.6 ps. Two causes were found. The port delays count from the registers' mean clock arrival,
which the constraints work out when they are read, and the flow had read them before the
extracted wires (10 ps). The router's extraction leaves out the via resistance, which setting
the cut layers' resistance did not change; the flow now extracts in OpenROAD from a DEF, and its
SPEF of top_final_11 matched the sign-off's net for net. The slew pins were 2-pin nets that the
router led round the north-west corner of the port strip, up to eight times their span; each ECO
round now makes the driver of a pin over 280 ps two sizes stronger. top_final_12 also has a new
netlist, since the tile's views changed with the extraction.

top_signoff_4
-------------

The whole run with ``--record`` on top_final_12 (files of commit 526adeb, whose layout inputs
are those of 801466e), at ``-j 4``, in 7,236 s:

::

  PASS  design       14 of 14 items passed, 106 s
  PASS  grid         7 of 7 items passed, 198 s
  PASS  crossings    14 of 14 items passed, 220 s
  PASS  equiv        6 of 6 items passed, 448 s
  PASS  coverage     3 of 3 items passed, 610 s
  PASS  lvs          7 of 7 items passed, 791 s
  PASS  macros       11 of 11 items passed, 961 s
  PASS  bench        16 of 16 items passed, 1061 s
  PASS  rtl          6 of 6 items passed, 1199 s
  PASS  power        4 of 4 items passed, 1317 s
  PASS  electrical   25 of 25 items passed, 1655 s
  PASS  slack        84 of 84 items passed, 1663 s
  PASS  routing      6 of 6 items passed, 2326 s
  PASS  ir           2 of 2 items passed, 2622 s
  PASS  gatesim      24 of 24 items passed, 3398 s
  PASS  exceptions   3 of 3 items passed, 6934 s
  FAIL  clocks       38 of 41 items passed, 6935 s
        fail port_skew/func/SS/clk: 0.044816 ns (at most 0.0345),
             g_path[6].u_record_path.u_quads.out_transfer[28]$_DFFE_PP_/CLK at 0.4038,
             mean 0.4487; 48 of 4103 port registers over
        (the same in capture and bist)
  PASS  mutants      2 of 2 items passed, 7077 s
  PASS  drc          3 of 3 items passed, 7236 s
  PASS  levels       1 of 1 items passed, 0 s
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL zcull (not signed off): 28 passed; failed: clocks

(lock, placement, size, structure, parasitics, corners, constrained, sdc and goals passed too;
the lines are left out here.) The one miss is new: the short runs since top_signoff_3 had not
run the clocks group. The 48 registers are record path 6's shader-core output registers and
their valid flag, in the south port strip, 44.8 ps ahead of the mean arrival at the slow corner
(34.0 ps at the typical corner and 28.1 ps at the fast one, both within the limit). The tree
builder's useful skew put them there: their branch has as many buffers as the others (nine),
and arrives 41 ps sooner in the flow's timing, since the builder may spend up to 40 ps of skew
where a path needs it. The ECO stage now gives such registers a buffer of their own on the
extracted routes (flow file of the top's clock plan, ``balance_port_registers``).

top_signoff_5
-------------

The whole run with ``--record`` on top_final_13 (files of commit ae7d336, whose layout inputs
are those of e6a19f9), at ``-j 4``, in 7,142 s, while the short run top_el_13 and CI shared the
machine:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 58 s
  PASS  placement    4 of 4 items passed, 71 s
  PASS  structure    7 of 7 items passed, 78 s
  PASS  design       14 of 14 items passed, 107 s
  PASS  grid         7 of 7 items passed, 133 s
  PASS  crossings    14 of 14 items passed, 297 s
  PASS  bench        16 of 16 items passed, 519 s
  PASS  macros       11 of 11 items passed, 574 s
  PASS  rtl          6 of 6 items passed, 575 s
  PASS  equiv        6 of 6 items passed, 576 s
  PASS  coverage     3 of 3 items passed, 734 s
  PASS  lvs          7 of 7 items passed, 797 s
  PASS  parasitics   3 of 3 items passed, 1661 s
  PASS  electrical   25 of 25 items passed, 1662 s
  PASS  power        4 of 4 items passed, 1671 s
  PASS  slack        84 of 84 items passed, 1671 s
  PASS  corners      17 of 17 items passed, 1672 s
  PASS  ir           2 of 2 items passed, 2435 s
  PASS  routing      6 of 6 items passed, 2728 s
  PASS  gatesim      24 of 24 items passed, 3004 s
  PASS  exceptions   3 of 3 items passed, 6804 s
  PASS  clocks       41 of 41 items passed, 6805 s
  PASS  constrained  33 of 33 items passed, 6805 s
  PASS  sdc          39 of 39 items passed, 6813 s
  PASS  mutants      2 of 2 items passed, 7062 s
  PASS  drc          3 of 3 items passed, 7142 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS zcull: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ports' registers now lie within 25.5 ps of the mean clock arrival at the slow corner in
func, capture and bist mode (the limit is 34.5 ps), and setup holds with +0.99 ps and hold with
+7.2 ps in every mode and corner. The short run top_el_13 (electrical, slack and clocks alone,
5,713 s) had given the same figures on the same layout.
