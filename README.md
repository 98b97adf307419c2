# Euphrates-ZCULL

Euphrates-ZCULL is the early-depth cull unit of a phone GPU's pixel front end. It tests every
8x8 pixel block from the rasterizer against a conservative 16-bit depth record of its position
and sends only the surviving 2x2 quads to the shader cores. It has eight identical hardened
cull tiles (`zcull_tile`, one per shader core) and a top (`zcull`) with 32 record SRAMs, the
record paths, save/restore to tile memory, March C- BIST, an IEEE 1149.1 TAP and AXI4-Lite
registers. It is built in ASAP7 for 1.45 GHz (690 ps) at the slow corner.

<img src="doc/images/zcull.png" width="360" alt="routed zcull"> <img src="doc/images/zcull_tile.png" width="180" alt="routed zcull_tile">

The final top (368 x 267 um, layout `top_final_13`: eight tiles around the SRAM spine) and the
routed tile (80.8 x 81.5 um), drawn by `make picture`.

## Status

Both levels are **signed off**: the sign-off command gives SIGNOFF PASS for the tile
`zcull_tile` (files of commit d84d918, whose layout inputs later commits leave unchanged) and for
the top `zcull` (whole run `top_signoff_5` on layout `top_final_13`, files of commit ae7d336, whose layout inputs are those of e6a19f9),
each recorded in `runs/signoff.csv` with `--record`. On `top_final_13` setup holds with +0.99 ps
and hold with +7.2 ps in every mode and corner, and every register on a port path lies within
the 34.5 ps that the sign-off allows of the mean clock arrival. The run before it,
`top_signoff_4` on `top_final_12`, had failed only there (48 registers up to 44.8 ps early);
see the record "Sign-off runs of the top".

The latest release run, from a clean clone of commit 79dd552
(`make signoff SIGNOFF_ARGS="--release -j 6"`, 176 minutes, record "Release run from a clean
checkout"), rebuilt both final layouts to the same DEFs and gave SIGNOFF PASS at both levels
under the release bars, and every own check in it passed: the views checks and the hand-off
constraints of both levels, flat timing under the resolved files with their layout digest
(+0.2 ps setup, +7.2 ps hold, slew within limits), the stuck-at coverage with the figures of
stuck_at_2 and the tile reset bench among them. The release runs of commits f45a612, 959fd30,
f6fb20f, c924379 and f3c2339 had done the same with fewer own checks.

RTL freeze was declared at commit f9dac11. One RTL change followed, commit 0a67f4a, for the 11.6 ps
setup miss of the top's sign-off run `top_signoff_2` (copies of the port slots' read pointer and
free flags); the RTL is frozen there. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit.

Figures of the top come from the layout `top_final_13`, built from the files of commit e6a19f9
(later commits change no input of it), its whole sign-off run `top_signoff_5`, short run
`top_el_13` and flat timing run `top_flat_13d`; the tile's from its sign-off run. The release
runs of commits f45a612, 959fd30, f6fb20f, c924379, f3c2339 and 79dd552 gave the same figures at
both levels.

What is closed:

- the specification, interface and review table (`doc/`), and the Murphi models of the record
  path, which pass and whose ten counterexamples are directed cases of the testbench;
- the RTL at full size (L = 16) and the self-checking testbench: all twelve runs pass,
  throughput 99.9%, with the sign-off's coverage and mutant checks passing at both levels;
- the tile: synthesis to GDS and views, setup and hold in func, shift and capture at the slow
  and fast corners, equivalence, gate-level simulation, crossings, DRC, LVS, power and IR;
- the top on `top_final_13`: floorplan, bump-fed grid, 16 chains balanced to one flop,
  placement, clock tree, routing, an ECO stage on the extracted routes (with the port registers
  brought near the mean clock arrival), fill and GDS; at sign-off, setup and hold in all four
  modes at every corner, clocks and port skew, and every electrical item;
- the project's own checks on the final layouts: scan shift through all 16 chains and BIST
  through the TAP on the routed netlist, equivalence of the routed netlist with the RTL, no
  unknown control output after reset, the targets that the sign-off command does not measure,
  each macro's place in BIST_FAIL (`make bist-faults`), and a proof that the one surviving mutant without a test (the reset value of the save/restore
  engine's operation kind) cannot change any output after reset (`make mutant-proof`);
- the tile's one-cycle `rst`: from drawn start states, a tile given one cycle of it matches a tile
  held in it for 10 cycles, in credits, updates and quad transfers, at L = 16 and L = 4 (`make
  tile-reset`, record "Own checks on bad inputs", section Tile reset length);
- the stuck-at fault coverage that the scan chains give on both final netlists, with no fault
  left undecided (`make stuck-at`, run stuck_at_2, record "Stuck-at fault coverage"): 95.30%
  over the chip, 99.20% of the testable faults, where the chain test's faults are credited by
  rule and the SRAM pins left to BIST;
- the abstract LEF and Liberty views of both levels at the slow, typical and fast corners for
  chip integration, timed port by port against each level's final netlist (`make views-check
  BLOCK=...`: the top's never more than 0.24 ps optimistic and up to 19.18 ps pessimistic, run
  top_views_2; the tile's, which the top's sign-off reads, within 0.23 ps optimistic and 0.63 ps
  pessimistic, run tile_views_1; recorded in "Timing views of both levels");
- self-contained constraints for the hand-off, one file for each mode and corner of both levels,
  resolved on the final layout with the register at the mean clock arrival named, and timed
  against the project's files: every endpoint's and input's slack equal in all 21 files (`make
  handoff-sdc`, runs handoff_sdc_1 and handoff_sdc_2, recorded in "Hand-off constraints");
- each of those checks seen to fail on a bad input (`make targets-test`, `make flat-timing-test`,
  `make views-test`, `make handoff-sdc-test`, `make checks-test`, `make stuck-at-test`, `make
  tile-reset-test`, and the stuck bits of `make bist-faults`), as the records "Targets outside the sign-off command", "Flat
  timing of the top", "Timing views of both levels", "Hand-off constraints", "Stuck-at fault
  coverage" and "Own checks on bad inputs" show.

What is open: `signoff/pending` lists the flow's own setup figures at the top's route and ECO
stages (-72.6 ps on global-route parasitics, and -0.2 ps on its extraction of the routed
layout), which the sign-off does not share (+0.99 ps on the same layout). Flat timing of
`top_final_13` passes in every mode with every endpoint timed and no pin of either level over
its slew limit, under the top's resolved hand-off constraints (top_flat_13d). CI passed on
commit 521b44f in a clean clone with an empty HOME (16 steps in 2,091 s, the views checks of
both levels and their bad views, the 32 BIST fault runs, the mutant proofs, the stuck-at
coverage with its tests and the tile reset bench with its bad input among them), rebuilding both
levels to the same DEFs and the same stuck-at figures as stuck_at_2. The sign-off's function
groups, and the tile's hand-off constraints with their bad-input test, run beside the flow; the
top's hand-off constraints run in `make signoff` and `make handoff`, not in CI. The record "Top
timing closure" shows how the top's timing came from -217 ps to met, and "Sign-off runs of the
top" the sign-off runs of the top.

## Targets and results

Tile figures come from its recorded sign-off run on the files of commit d84d918 and from its
final layout of those files. Top figures come from the layout `top_final_13`, built from the
files of commit e6a19f9, and the runs named in each row; the top's whole sign-off run
`top_signoff_5` ran on the files of commit ae7d336, whose layout inputs are those of e6a19f9.

| target | limit | tile | top | run (commit of its files) |
|---|---|---|---|---|
| setup, all modes, SS 0.63 V 100 C | 0 or more | +21 ps (sign-off) | +0.99 ps (top_el_13, top_signoff_5); -0.2 ps in the flow (pending) | tile sign-off (d84d918); top_el_13 (e6a19f9), top_signoff_5 (ae7d336) |
| hold, all modes, FF | 0 or more | +8 ps (sign-off) | +7.2 ps (top_el_13; +7.1 ps in the flow) | as above |
| slew | 320 ps | met | met (top_el_13) | as above |
| port registers from the mean clock arrival | 5% of the period, 34.5 ps | met (sign-off) | 25.5 ps (top_el_13) | as above |
| flat timing across the levels | 0 or more | | setup +0.2 ps, hold +7.2 ps, every mode at both corners, every endpoint timed, under the resolved hand-off constraints (top_flat_13d, PASS) | top_flat_13d (script of 194ae6c), top_flat_13e (same figures, with the layout check), layouts of e6a19f9 and d84d918 |
| slew on the clock trees of both levels together | 320 ps (library limit; no SDC sets a lower one) | | 120.9 ps at SS, 90.8 ps at FF, no pin of either level over its limit (top_flat_13d) | top_flat_13d (194ae6c) |
| skew and insertion at the port registers across the levels | | | skew up to 77.7 ps, insertion 368 to 510 ps at SS; crossings keep 4.6 ps of setup and 23.9 ps of hold (top_flat_13) | top_flat_13 (layouts of e6a19f9 and d84d918) |
| SLVT share | at most 25% | 7.0% | 9.6%, 8.0% over the chip | `make targets` on both final layouts (e6a19f9, d84d918) |
| hold buffers | under 7% of cell area | 1.1% | 4.4%, 2.2% over the chip | as above |
| static IR drop at peak | 0.4% tile, 2.0% top (3% for both at 1.25 times peak) | 0.11% (sign-off workload) | 1.12% VDD, 1.21% VSS (top_signoff_5, workload); both levels 1.66% at 1.25 times peak | tile sign-off (d84d918), top_signoff_5 (ae7d336) |
| scan chains | 16, within 2% | 2 of 3,290 | 4,545 to 4,546 flops (0.02%); shift passes on the final netlist | `make targets`, `make scan-sim` on both final layouts (e6a19f9, d84d918) |
| BIST | passes on the routed netlist | | passes on the final netlist (`make bist-sim`); each macro's stuck bit shows in its own BIST_FAIL bit alone (`make bist-faults`, 32 runs) | top_final_13 (e6a19f9); CI of 21e2e3f |
| throughput | 99% or more | | 99.9% (workload run) | top_signoff_5 bench group (RTL of 0a67f4a) |
| record loop | at most 10 cycles | | 8 cycles | RTL of 0a67f4a |
| tile utilization | 72% | 73.6% routed | | `make targets` (d84d918) |
| channels between tiles | at most 8 um | | 7.776 um | `make targets` (e6a19f9) |
| detailed routing | no violation | 0 | 0 | tile sign-off (d84d918), top_signoff_5 (ae7d336) |
| stuck-at fault coverage (fault / test coverage) | none set | 95.96% / 100.00% | 93.78% / 97.36%; 95.30% / 99.20% over the chip | stuck_at_2 (scripts of d5fc5ce, layouts of e6a19f9 and d84d918) |

The top's timing figures at sign-off read each tile through its Liberty view, an abstract, and
each SRAM through a typical-only Liberty derated by 10%, so they are estimates; flat timing
reads the tiles as netlists, and the tile's views are within 0.23 ps of its netlist
(tile_views_1). The top's power and IR figures count each SRAM at 2 mW and are estimates too.

The flow's own IR estimate on the placed top, at a flat 74 mW a tile, reads 2.49% on VDD and
2.00% on VSS (top_place_ir_1, flow files of c47cb02, record "Top power grid"). The sign-off's,
with each tile at the 20.1 mW of its own workload run, reads 1.12% and 1.21% (top_signoff_5).
Both were measured on the 8 x 6 array of 48 bumps that the final floorplan carries.

The sign-off command `signoff` (on the machine's PATH) is the project's sign-off; only SIGNOFF
PASS at every level counts as signed off.

## Known weaknesses

- Three mutants of the top that outlived the bench (a counter-clear address bit, a BIST
  comparator's mismatch held at 0, the reset bypass's test-mode input) are killed by the newer
  runs, and the sign-off's mutant check passes with them at both levels. The fourth, the reset value of the save/restore engine's operation kind, is proved unable to
  change an output after reset, and no test can reach it. The testbench's BIST run on faulty
  macros faults all 32 at once; the place of each macro's bit in BIST_FAIL is checked on the
  routed netlist instead (`make bist-faults`, one stuck bit in each macro in turn).
- The ECO's results move by tens of picoseconds with any change to the nets that it routes again,
  so the top's timing closure rests on one draw (top_eco_13, +0.99 ps at sign-off);
  the record "Top timing closure" has the runs that went the other way.
- Flat timing of `top_final_13` (top_flat_13) passed shift mode with 224 endpoints untimed: the
  timer passes no clock through the AXI4-Lite clock gate while the mode holds its test enable at
  1. The flow's timer and the sign-off time those registers. The script now releases such an
  enable and fails on any unconstrained endpoint; top_flat_13b on the same inputs passes with
  none.
- Flat timing read 4.4 ps less hold than the top's sign-off (+2.8 ps against +7.2 ps,
  top_flat_13c), on an input path to a register that the ECO moved behind a port skew buffer.
  Read flat, the project's files take a tile register as the reference at the mean clock
  arrival. Flat timing now reads the top's resolved hand-off files, which name the top's
  register, and reads +7.2 ps of hold and +0.2 ps of setup (top_flat_13d, and top_flat_13e with
  the same figures). Each resolved file names in its header the digest of the final layout that
  it was resolved on, and flat timing fails on a file of another layout (`make flat-timing-test`,
  case `stale_resolved`).
- Run before the top's whole run on `top_final_12`, `make flat-timing` timed an older top
  netlist from the last whole run's folder with the new tiles and reported -11.6 ps inside the
  top; that result was discarded, and the run recorded for `top_final_12` reads the top from the
  short run `top_el_12`. The script now fails unless each level's netlist and parasitics come
  from one sign-off run whose list of judged inputs holds that level's current final DEF with
  its present content (`make flat-timing-test` shows it fail on a changed digest and on inputs
  from two runs).
- The top's Liberty views hold the functional mode only, with the AXI4-Lite arcs against `clk`,
  and are up to 19.18 ps pessimistic against the netlist on hold at the slow corner
  (top_views_2). The largest difference comes from one cell whose two inputs share a net: the
  router's timer, which wrote the views, counts them as switching together, 18.7 ps faster than
  OpenSTA, which times the netlist (timer_probe_1, record "Two timers compared"). The other
  differences over 5 ps were not traced one by one.
- Synthesis left 10,682 cells in the top and 3,439 in each tile with two inputs on one net,
  mostly three-input AND-OR and OR-AND gates. The sign-off's timer, OpenSTA, times each with one
  input switching; the router's timer counts the joined inputs as switching together. On the
  flat design under the hand-off constraints their worst setup and hold differ by at most
  0.28 ps in func mode, and the router's timer reads -0.01 ps of setup at the endpoint of the open item
  `zcull_eco_setup` (timer_probe_1); in every mode no endpoint has less hold than +7.15 ps in
  the router's timer (timer_probe_2). Each joined pair also leaves stuck-at faults that no test
  can detect: 8,812 of the tile's 9,186 redundant faults and 23,221 of the top's 28,781 lie on
  these cells (stuck_at_2), 3.9 points of the tile's fault coverage.
- The stuck-at coverage credits the faults of the scan path, the scan enable's stuck-at 0 and
  the clock trees to the chain test by rule (35,326 of the tile's faults and 125,182 of the
  top's), without simulating a shift with them, and leaves the SRAM pins to BIST. The top's
  19,975 blocked faults lie mostly around the SRAMs, whose outputs are unknown in capture; no
  patterns that write and read an SRAM were made. No patterns were compacted or written for a
  tester, and transition faults were not graded.
- For an output's setup check the router's timer takes the early clock arrival at the register
  named as the mean-arrival reference, OpenSTA (and so the sign-off) its late one. Under the
  resolved hand-off files `sc_idx[46]` keeps +43.28 ps in OpenSTA and +2.20 ps in the router's
  timer. Read on the flat design, the project's own files choose a tile register as that
  reference instead, and the router's timer then finds `sc_idx[46]` 20.79 ps short
  (timer_probe_1). The integration notes ask chip teams to time the block from the resolved
  files.
- The project's constraint files read the mean clock arrival from the sign-off environment.
  The hand-off carries resolved files instead, which hold no comments, so the exceptions'
  written reasons are in the project's files beside them; the resolved files were read by
  OpenSTA, and by the router's timer in the timer probe (func mode in timer_probe_1, every mode
  in timer_probe_2), by no other tool.
- The SRAM has a typical-only Liberty, so every figure on paths through it is an estimate.
- At the flow's pessimistic load (every input toggling 0.25 times a cycle, 74 mW a tile) the
  placed top drops 2.49% on VDD, over its 2.0% share, with the worst node in the die's
  north-west corner (top_place_ir_1); with the tile's 0.30% the two levels reach 2.79% against
  the 2.4% that the limit allows at peak. The limit is set at peak load, the workload's activity,
  where the sign-off reads 1.66% at 1.25 times peak. The specification's placed figures of
  1.68% and 1.97% are of the first floorplan, with a 70.2 um spine and an 8 x 5 array.
- In one CI run under load the sign-off command's mutant step stopped with "Text file busy"
  before its first bench run; the same step run again passed.

## Building

The project needs the machine's installed tools: the sign-off command `signoff`, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and KLayout, and the
synthesis, place-and-route, simulation and equivalence tools that the document "Tools" (in `tools/`) lists with
their versions. `make model` also needs Debian's `rumur`, and `make stuck-at` Debian's `z3` and
`g++`.

| command | what it does |
|---|---|
| `make ci` | the test command: what `.ci/run` runs on every landing |
| `make views BLOCK=zcull_tile` | the tile from RTL to its routed layout, GDS, LEF and Liberty views |
| `make place BLOCK=zcull` | the top from synthesis to placement (needs the tile's views) |
| `make views BLOCK=zcull` | the top's abstract and Liberty views for chip integration |
| `make views-check BLOCK=...` | a level's views timed against its netlist at every corner |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks (`SIGNOFF_ARGS=--release` for a release, compared with the recorded figures) |
| `make model` | the Murphi models of the record path (outside CI) |
| `make xprop`, `make scan-sim BLOCK=...`, `make equiv BLOCK=...` | the project's own checks: no unknown control output after reset, scan shift through every chain, equivalence of the last netlist with the RTL |
| `make bist-sim`, `make bist-faults`, `make targets`, `make flat-timing` | BIST through the TAP on the top's final netlist, the same with one stuck bit in each macro in turn, the targets that the sign-off command does not measure, and flat timing of the top with its tiles as netlists (after both sign-off runs and `make handoff-sdc BLOCK=zcull`) |
| `make targets-test`, `make flat-timing-test`, `make handoff-sdc-test`, `make checks-test` | those checks, and the X, scan shift and equivalence checks, on bad inputs, where they must fail (the last two outside CI) |
| `make mutant-proof` | equivalence after reset of the mutants in `tests/mutants/cases.txt` with the RTL, and a visible mutant that must be shown different |
| `make stuck-at`, `make stuck-at-test` | the stuck-at fault coverage of both final netlists in the scan capture model; its engine and script on known and bad inputs |
| `make tile-reset`, `make tile-reset-test` | the tile's RTL after one cycle of `rst` against a tile held in it for 10 cycles, from drawn start states; and the same without the cycle, where every run must fail |
| `make timer-probe` | the same paths timed by OpenSTA and by the router's timer, and the cells with inputs on one net (after `make flat-timing` and `make handoff-sdc BLOCK=zcull`) |
| `make handoff-sdc BLOCK=...` | each mode's constraints resolved on the final layout at every corner for the hand-off, and timed against the project's files |
| `make handoff` | the hand-off views of both levels (GDS, netlists, SPEF, the LEF and Liberty views of both levels, resolved SDC per mode and corner, chain and BIST tables) in `build/handoff`, with their digests |
| `make chain-table` | the chain table of the hand-off ("Scan chains") from the placement reports |
| `make picture BLOCK=... [PICTURE_STAGE=route]` | the layout pictures above |

Stages are `synth floorplan scan place cts route eco final views` (the ECO stage at the top
only); each saves a database under
`build/BLOCK/STAGE/` and reruns only when the content of its inputs changes. `build/` may be a
link to a cache folder.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/`, `top/`, and `lib/` (SRAM, clock gate, synchronizer and fixed buffer wrappers) |
| `models/` | the simulation model of the 64x64 register file macro |
| `tb/` | the self-checking testbench and reference model |
| `tests/` | the X check, scan shift, BIST and tile reset benches, and the bad-input tests of the target, flat timing, views, hand-off constraints and stuck-at checks, with their own inputs in `tests/cases/` |
| `model/` | Murphi models of the record path |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow library: common stages, and setup, floorplan, clock and ECO files per block |
| `tools/` | tool command lines, synthesis script, hooks and versions |
| `scripts/` | the SRAM Liberty copy, floorplan, Vt and target checks, flat timing, the views check, the hand-off constraints, the timer probe, the stuck-at coverage and its engine, chain table, GDS merge, layout picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, and the chain and BIST instruction tables |
| `runs/` | the run table and the records of runs that decided something |
