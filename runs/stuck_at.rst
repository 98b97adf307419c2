Stuck-at fault coverage
=======================

The block is tested in production by its 16 scan chains and by BIST, and no target in the
specification sets a fault coverage. Run stuck_at_2 measures the stuck-at coverage that the scan
design allows, on the final netlists of both levels (top_final_13, files of commit e6a19f9, and
the tile of d84d918), with the scripts of commit d5fc5ce (``make stuck-at``). Run stuck_at_1,
with the scripts of commit 889bd32, gave the same classes without the breakdowns below.

Model
-----

``scripts/stuck_at.py`` reads each netlist and the slow corner's Liberty functions and writes the
capture cycle of full scan as a combinational circuit:

- every scan flop on a chain is a controllable input and, through its captured value
  (``!(SE ? SI : D)``), an observed point; the chains are traced from ``scan_in`` through the
  lockup latches, and a scan flop on no chain stops the run;
- the AXI4-Lite registers capture only when their clock gate's enable or test enable is 1;
- ``scan_en`` is held at 0 and the test mode at 1 (``u_test_mode_buf``), as in the capture mode's
  constraints, and ``rst_n`` is free, since the tester drives it in capture cycles at the shift
  rate;
- the other ports are controllable and observed, apart from ``scan_in``, ``scan_out`` and the
  clocks;
- the SRAM outputs, the non-scan flops (reset synchronizers and TAP) and the lockup latches are
  unknown (X);
- in the top, each tile's outputs are controllable and its inputs observed, since every tile pin
  is registered on both sides (flat timing, record "Flat timing of the top").

The faults are stuck-at 0 and stuck-at 1 on every pin of every logic cell, input pins apart from
their net, with fill, tap and decap cells left out. Cells with more than six inputs are split
into gates that carry no faults of their own.

``scripts/stuck_at/engine.cpp`` simulates the circuit in three values, 64 patterns a word, with
random patterns and fault dropping, and then gives each remaining fault to a SAT solver (z3) as a
one-directional two-rail formula, which stays sound with X sources. Each pattern that the solver
returns is simulated again and must detect its fault, or the run stops. Each level's faults are
shared out over eight runs of the engine side by side.

Classes
-------

=========  =====================================================================================
class      meaning
=========  =====================================================================================
detected   a capture pattern detects the fault
chain      scan path pins and cells (``SI``, lockup latches, buffers that feed only scan pins),
           stuck-at 0 on the scan enable and its buffers, and clock pins and clock trees; these
           can't show in capture and are credited to the chain test by rule, not simulated
blocked    no capture pattern detects it, but one would with the X sources controllable and the
           inputs of the SRAMs and non-scan flops observed (a second run of every such fault)
redundant  no pattern detects it even then
undecided  the solver gave no answer in 60 s; the run fails on any
=========  =====================================================================================

Fault coverage counts detected and chain faults over all faults, test coverage over all faults
but the redundant ones. The SRAM macro pins are counted apart, as exercised by the March C- BIST,
also by rule.

Results of stuck_at_2
---------------------

==========  =========  =========  =======  =======  =========  =========  ========  ========
level       faults     detected   chain    blocked  redundant  undecided  fault     test
                                                                          coverage  coverage
==========  =========  =========  =======  =======  =========  =========  ========  ========
zcull_tile  227,282    182,770    35,326   0        9,186      0          95.96%    100.00%
zcull       784,458    610,520    125,182  19,975   28,781     0          93.78%    97.36%
chip        2,602,714  2,072,680  407,790  19,975   102,269    0          95.30%    99.20%
==========  =========  =========  =======  =======  =========  =========  ========  ========

The chip row counts the tile eight times. Every one of the 6,580 scan flops of the tile and
20,093 of the top lies on a chain. The run took three minutes at eight engine runs side by side;
each of the tile's engine runs kept up to 29,312 random patterns (the words of 64 that detected
a new fault) and the solver wrote 4,003 more over all eight, the top's 24,512 and 12,198. The
patterns were not merged or compacted, so these are no tester pattern count. The top's 13,312 SRAM pin faults are outside the table.

Redundant faults
----------------

Of the tile's 9,186 redundant faults, 8,812 lie on the 3,439 cells that synthesis left with two
inputs on one net (record "Two timers compared"), mostly three-input AND-OR and OR-AND gates: in
an AO32 with A2 and A3 joined, a stuck-at 1 on either of them leaves the function unchanged.
They account for 3.9 of the 4.0 points between the tile's fault and test coverage. In the top
they are 23,221 of 28,781, and another 2,062 lie on tie cells, where a stuck-at fault to the
cell's own value changes nothing.

Blocked faults
--------------

The script places each blocked fault by the combinational cones around the SRAMs and the non-scan
flops. The top's 19,975 lie:

================================================================  ======
where                                                             faults
================================================================  ======
in the fanout of the SRAM read data                                12,342
in the fanin of the SRAM inputs (write data, addresses, enables)   2,624
tie cells                                                          2,059
around the non-scan flops (reset synchronizers, TAP)               1,660
on the non-scan flops' own pins                                      384
elsewhere, not traced further                                        906
================================================================  ======

Capture patterns can't reach them while the SRAM outputs and the non-scan flops are unknown.
March C- tests the macros and their pins; the functional paths around them would need patterns
that write and read an SRAM within the capture (not done).

Bad inputs
----------

``make stuck-at-test`` builds the engine and runs its own cases (c17, a redundant OR of an AND,
an X source, a constant, a wide AND that random patterns miss, four malformed circuits, and a
solver that returns a wrong model, one that prints an unknown line and a missing one), which all
passed; then ``tests/stuck_at/bad_input.py`` runs the script on a small tile netlist
(``tests/cases/stuck_at/small_tile.v``) whose OR of ``a`` with ``a AND b`` leaves exactly five
redundant faults, and on four bad inputs:

==============  ==============================================  ==========================
case            bad input                                       reported
==============  ==============================================  ==========================
unknown_cell    a cell that no Liberty file holds               the cell, FAIL
broken_chain    one flop's ``SI`` taken off the chain           the flop in no chain, FAIL
undecided       a solver that answers unknown                   five faults undecided, FAIL
missing_engine  no engine                                       the missing engine, FAIL
==============  ==============================================  ==========================

The known answer passed and all four were caught.

Not done
--------

The chain-class faults are credited by rule: no shift was simulated with a fault in it, though
``make scan-sim`` shifts a pattern through every chain of the fault-free netlist. The SRAM pin
faults are credited to BIST by rule; ``make bist-faults`` shows one stuck bit in each macro
caught. No transition or path-delay faults were graded, no patterns were compacted or written in
a tester format, and an untestable verdict rests on z3 alone. The SRAMs' shadow logic was not
tested with patterns that write and read a macro.
