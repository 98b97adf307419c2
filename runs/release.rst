Release run from a clean checkout
=================================

Each release run rebuilds both levels from a fresh clone and runs the sign-off command with its
release bars, which also compare every recorded figure with ``runs/signoff.csv``, followed by
the project's own checks:

::

  make signoff SIGNOFF_ARGS="--release -j 6"

Commit 79dd552
--------------

The sixth release run, from a fresh clone of commit 79dd552, is the first whose ``make signoff``
also runs the tile reset bench. It started at 10:51 and ended at 13:47 (176 minutes, the flow at
8 threads; CI had finished before it began, and no other run shared the machine) with exit
status 0, and rebuilt both final layouts to the same DEFs, ``4e15be86...`` and ``120e7c8a...``.
The sign-off command found no lock file beside the clone, so its lock group was not applicable
and one group fewer passed than in the run of f3c2339.

=================================  ===================================================
step                               result
=================================  ===================================================
tile sign-off, release bars        SIGNOFF PASS, 26 groups pass, 28 recorded figures
                                   within the record's bar
tile equivalence and scan shift    pass
tile views against the netlist     pass, optimistic by 0.23 ps and pessimistic by
                                   0.63 ps at most
tile hand-off constraints          pass, 9 of 9 files time as their sources
top sign-off, release bars         SIGNOFF PASS, 29 groups pass, 29 recorded figures
                                   within the record's bar
top equivalence and scan shift     pass
top views against the netlist      pass, optimistic by 0.24 ps and pessimistic by
                                   19.18 ps at most
top hand-off constraints           pass, 12 of 12 files time as their sources
no unknown control output          pass
BIST on the final netlist          pass
targets                            all 9 met
flat timing                        pass under the resolved files, setup +0.2 ps and
                                   hold +7.2 ps, worst clock pin 120.9 ps at SS
stuck-at coverage                  pass, the figures of stuck_at_2 (95.30% over the
                                   chip, 99.20% of the testable faults)
tile reset                         pass, six runs with one cycle of ``rst``
=================================  ===================================================

Commit f3c2339
--------------

The fifth release run, from a fresh clone of commit f3c2339, is the first whose ``make signoff``
checks the layout digest of the resolved hand-off files in flat timing and measures the stuck-at
coverage. It started at 22:05 and ended at 00:20 (135 minutes, the flow at 8 threads, no other
run on the machine) with exit status 0, and rebuilt both final layouts to the same DEFs,
``4e15be86...`` and ``120e7c8a...``.

=================================  ===================================================
step                               result
=================================  ===================================================
tile sign-off, release bars        SIGNOFF PASS, 27 groups pass
tile equivalence and scan shift    pass
tile views against the netlist     pass, optimistic by 0.23 ps and pessimistic by
                                   0.63 ps at most
tile hand-off constraints          pass, 9 of 9 files time as their sources
top sign-off, release bars         SIGNOFF PASS, 30 groups pass
top equivalence and scan shift     pass
top views against the netlist      pass, optimistic by 0.24 ps and pessimistic by
                                   19.18 ps at most
top hand-off constraints           pass, 12 of 12 files time as their sources
no unknown control output          pass
BIST on the final netlist          pass
targets                            all 9 met
flat timing                        pass under the resolved files, setup +0.2 ps and
                                   hold +7.2 ps, worst clock pin 120.9 ps at SS
stuck-at coverage                  pass, the figures of stuck_at_2 (95.30% over the
                                   chip, 99.20% of the testable faults)
=================================  ===================================================

Commit c924379
--------------

The fourth release run, from a fresh clone of commit c924379, is the first in which ``make
signoff`` also times the tile's views against its netlist. It started at 15:08 and ended at
17:40 (152 minutes, the flow at 8 threads; a flat timing run and the bad-input test of flat
timing, at two threads a session, ran beside it for about an hour). It rebuilt both final
layouts to the same DEFs as before, ``4e15be86...`` and ``120e7c8a...``.

=================================  ===================================================
step                               result
=================================  ===================================================
tile sign-off, release bars        SIGNOFF PASS, 27 groups pass, 28 recorded figures
                                   within the record's bar
tile equivalence and scan shift    pass
tile views against the netlist     pass, optimistic by 0.23 ps and pessimistic by
                                   0.63 ps at most
tile hand-off constraints          pass, 9 of 9 files time as their sources
top sign-off, release bars         SIGNOFF PASS, 30 groups pass, 29 recorded figures
                                   within the record's bar, about 95 minutes
top equivalence and scan shift     pass
top views against the netlist      pass, optimistic by 0.24 ps at most
top hand-off constraints           pass, 12 of 12 files time as their sources
no unknown control output          pass
BIST on the final netlist          pass, through the TAP and over AXI4-Lite
targets                            all 9 met
flat timing                        pass, setup +1.6 ps and hold +2.8 ps in every mode
                                   under the project's own files, worst clock pin
                                   120.9 ps at SS
=================================  ===================================================

Flat timing in this run still read the project's own mode files, as the script of c924379
does; later commits read the resolved hand-off files (record "Flat timing of the top",
top_flat_13d).

Commit f6fb20f
--------------

The third release run, from a fresh clone of commit f6fb20f, is the first in which ``make
signoff`` also resolves and checks the hand-off constraints of both levels. It started at 09:09 and ended
at 12:11 (182 minutes, the flow at 8 threads, no other run on the machine). It rebuilt both final layouts to
the same DEFs as before, ``4e15be86...`` and ``120e7c8a...``.

=================================  ===================================================
step                               result
=================================  ===================================================
tile sign-off, release bars        SIGNOFF PASS, 27 groups pass, 28 recorded figures
                                   within the record's bar
tile equivalence and scan shift    pass (2 chains of 3,290 flops)
tile hand-off constraints          pass, 9 of 9 files time as their sources
top sign-off, release bars         SIGNOFF PASS, 30 groups pass, 29 recorded figures
                                   within the record's bar, 111 minutes
top equivalence and scan shift     pass (16 chains of 4,545 and 4,546 flops)
top views against the netlist      pass, optimistic by 0.24 ps at most
top hand-off constraints           pass, 12 of 12 files time as their sources
no unknown control output          pass, four runs of 600 cycles
BIST on the final netlist          pass, through the TAP and over AXI4-Lite
targets                            all 9 met
flat timing                        pass, setup +1.6 ps and hold +2.8 ps in every mode,
                                   worst clock pin 120.9 ps at SS
=================================  ===================================================

Commit 959fd30
--------------

The second release run, from a fresh clone of commit 959fd30, started at 06:22 and ended at
08:29 (126 minutes), with the flow at 8 threads and other runs beside it for about 40 minutes
(peak memory 17.4 GB). It rebuilt both final layouts to the same DEFs as before,
``4e15be86...`` for the tile and ``120e7c8a...`` for the top (top_final_13), and every step
passed. Since the first release run, ``make signoff`` also times the top's views against its
netlist, and flat timing fails on an unconstrained endpoint and on any pin of either level over
its slew limit.

=================================  ===================================================
step                               result
=================================  ===================================================
tile sign-off, release bars        SIGNOFF PASS, 27 groups pass, 28 recorded figures
                                   within the record's bar
tile equivalence and scan shift    pass (2 chains of 3,290 flops)
top sign-off, release bars         SIGNOFF PASS, 30 groups pass, 29 recorded figures
                                   within the record's bar, 82 minutes
top equivalence and scan shift     pass (16 chains of 4,545 and 4,546 flops)
top views against the netlist      pass, 5,230 checks a corner, optimistic by 0.24 ps
                                   at most and pessimistic by up to 19.18 ps
no unknown control output          pass, four runs of 600 cycles
BIST on the final netlist          pass, through the TAP and over AXI4-Lite
targets                            all 9 met, as in the target record
flat timing                        pass, setup +1.6 ps and hold +2.8 ps in every mode,
                                   no endpoint unconstrained, no pin over its slew
                                   limit (worst clock pin 120.9 ps at SS)
=================================  ===================================================

The top's last lines:

::

  PASS  clocks       41 of 41 items passed, 4890 s
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS zcull: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The hand-off constraints (record "Hand-off constraints") joined ``make signoff`` after this
commit and were not part of this run; they were run on the same layouts on their own. The BIST
fault runs, the mutant proofs and the bad-input tests run in CI or by hand, not in ``make
signoff``.

Commit f45a612
--------------

The first release run, from a fresh clone of commit f45a612, started at 22:46 and ended at 01:32
(165.7 minutes), with the flow at 8 threads. Other runs shared the machine for most of its
length. The flow rebuilt each level's final layout to the same DEF as the layouts that had been
signed off before: ``4e15be86...`` for the tile and ``120e7c8a...`` for the top (top_final_13).

Results of f45a612
~~~~~~~~~~~~~~~~~~

=================================  ===================================================
step                               result
=================================  ===================================================
tile sign-off, release bars        SIGNOFF PASS, 27 groups pass, 28 recorded figures
                                   within the record's bar, 17 minutes
tile equivalence and scan shift    pass (2 chains of 3,290 flops)
top sign-off, release bars         SIGNOFF PASS, 30 groups pass, 29 recorded figures
                                   within the record's bar, 109 minutes
top equivalence and scan shift     pass (16 chains)
no unknown control output          pass
BIST on the final netlist          pass
targets                            all 9 met, as in the target record
flat timing                        pass, setup +1.6 ps and hold +2.8 ps in every mode
=================================  ===================================================

The sign-off's last lines:

::

  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS zcull_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  PASS  slack        84 of 84 items passed, 957 s
  PASS  clocks       41 of 41 items passed, 6520 s
  PASS  record       29 of 29 items passed, 0 s
  SIGNOFF PASS zcull: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's figures equal those of its recorded run top_signoff_5: setup +0.99 ps and hold +7.2 ps
over every mode and corner, 318.4 mW in the workload, 68,672 synthesized cells.

Flat timing in the run used the script of f45a612, which did not yet fail on unconstrained
endpoints (see the flat timing record, top_flat_13b). The
script of commit 2c0c01e, run afterwards on the release's own sign-off outputs, passed as well,
with no unconstrained endpoint in any mode and the same slack in every mode and corner.

Not run in f45a612
~~~~~~~~~~~~~~~~~~

``make signoff`` leaves out the checks that CI runs on every landing or that are run by hand:
the BIST fault runs, the mutant proofs and the bad-input tests of the target and flat timing
checks. The Murphi models are outside it as well.
