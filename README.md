# Euphrates-ZCULL

Euphrates-ZCULL is the early-depth cull unit of a phone GPU's pixel front end. It tests every
8x8 pixel block from the rasterizer against a conservative 16-bit depth record of its position
and sends only the surviving 2x2 quads to the shader cores. It has eight identical hardened
cull tiles (`zcull_tile`, one per shader core) and a top (`zcull`) with 32 record SRAMs, the
record paths, save/restore to tile memory, March C- BIST, an IEEE 1149.1 TAP and AXI4-Lite
registers. It is built in ASAP7 for 1.45 GHz (690 ps) at the slow corner.

<img src="doc/images/zcull.png" width="360" alt="routed zcull"> <img src="doc/images/zcull_tile.png" width="180" alt="routed zcull_tile">

The final top (368 x 267 um, layout `top_final_12`: eight tiles around the SRAM spine) and the
routed tile (80.8 x 81.5 um), drawn by `make picture`.

## Status

The design is **not signed off**. The tile `zcull_tile` passes the whole sign-off (SIGNOFF PASS
on the files of commit d84d918, whose layout inputs later commits leave unchanged, recorded in
`runs/signoff.csv`). The top `zcull` is routed, extracted and merged to GDS as layout `top_final_12` (files of
commit 801466e). On it, the sign-off's electrical and slack checks pass in every mode and corner
(short run `top_el_12`: setup +0.46 ps, hold +7.9 ps), the sign-off's equivalence passed
on `top_final_10` with the tiles' scan inputs held at 0 under `[[inserted]]` (run `top_el_10`), and on
`top_final_12` the project's own equivalence check passes (CI of commit d84d918). A whole run of the top with
`--record` (`top_signoff_4`, about two hours) has not been made on this layout. The last whole
run, `top_signoff_3` on `top_final_9`, passed every other group (see `runs/top_signoff.rst`).

RTL freeze was declared at commit f9dac11. One RTL change followed, commit 0a67f4a, for the 11.6 ps
setup miss of the top's sign-off run `top_signoff_2` (copies of the port slots' read pointer and
free flags); the RTL is frozen there. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit.

Figures of the top come from the layout `top_final_12`, built from the files of commit 801466e
(later commits change no input of it), and its short sign-off run `top_el_12`; the tile's from
its sign-off run.

What is closed:

- the specification, interface and review table (`doc/`), and the Murphi models of the record
  path, which pass and whose ten counterexamples are directed cases of the testbench;
- the RTL at full size (L = 16) and the self-checking testbench: all twelve runs pass,
  throughput 99.9%; coverage and mutants passed at both levels on the runs before the newest
  three (counter clears, BIST on faulty macros, reset release in test mode);
- the tile: synthesis to GDS and views, setup and hold in func, shift and capture at the slow
  and fast corners, equivalence, gate-level simulation, crossings, DRC, LVS, power and IR;
- the top on `top_final_12`: floorplan, bump-fed grid, 16 chains balanced to one flop,
  placement, clock tree, routing, an ECO stage on the extracted routes, fill and GDS; at
  sign-off, setup and hold in all four modes at every corner and every electrical item,
  port buffers included;
- the project's own checks on the final layouts: scan shift through all 16 chains and BIST
  through the TAP on the routed netlist, equivalence of the routed netlist with the RTL, no
  unknown control output after reset, the targets that the sign-off command does not measure,
  and a proof that the one surviving mutant without a test (the reset value of the save/restore
  engine's operation kind) cannot change any output after reset (`make mutant-proof`).

What is open: the whole sign-off run of the top on the current files, with `--record`;
`signoff/pending` lists it. Flat timing of `top_final_12` passes in every mode (top_flat_12),
and CI passed on commit d84d918, the sign-off's mutant checks with the new bench runs included.
`runs/top_timing_closure.rst` records how the top's timing came from -217 ps to met, and
`runs/top_signoff.rst` the sign-off runs of the top.

## Targets and results

| target | limit | tile | top |
|---|---|---|---|
| setup, all modes, SS 0.63 V 100 C | 0 or more | +21 ps (sign-off) | +0.46 ps (top_el_12); +0.15 ps in the flow |
| hold, all modes, FF | 0 or more | +8 ps (sign-off) | +7.9 ps (top_el_12 and the flow) |
| slew | 320 ps | met | met (top_el_12) |
| flat timing across the levels | 0 or more | | setup +1.5 ps, hold +7.6 ps, every mode at both corners (top_flat_12, PASS) |
| skew and insertion at the port registers across the levels | | | skew up to 60 ps, insertion 350 to 469 ps at SS; crossings keep 19.9 ps of setup and 22.1 ps of hold (top_flat_9) |
| SLVT share | at most 25% | 7.0% | 9.6%, 8.0% over the chip |
| hold buffers | under 7% of cell area | 1.1% | 4.3%, 2.1% over the chip |
| static IR drop at peak | 0.4% tile, 2.0% top | 0.11% (sign-off workload) | passes (top_signoff_3) |
| scan chains | 16, within 2% | 2 of 3,290 | 4,545 to 4,546 flops (0.02%); shift passes on the final netlist |
| BIST | passes on the routed netlist | | passes on the final netlist (`make bist-sim`); each macro's stuck bit shows in its own BIST_FAIL bit alone (`make bist-faults`, 32 runs) |
| throughput | 99% or more | | 99.9% (workload run) |
| record loop | at most 10 cycles | | 8 cycles |
| tile utilization | 72% | 73.6% routed | |
| channels between tiles | at most 8 um | | 7.776 um |
| detailed routing | no violation | 0 | 0 |

The flow's own IR estimate on the placed top, at a flat 74 mW a tile, reads 2.44% on VDD and 1.95% on VSS; the
sign-off's, with each tile at the 20.1 mW of its own workload run, passes.

The sign-off command `signoff` (on the machine's PATH) is the project's sign-off; only SIGNOFF
PASS at every level counts as signed off.

## Known weaknesses

- Three mutants of the top that outlived the bench (a counter-clear address bit, a BIST
  comparator's mismatch held at 0, the reset bypass's test-mode input) are killed by the new
  runs when applied by hand; the sign-off's own mutant check has not yet run with them. The
  fourth, the reset value of the save/restore engine's operation kind, is proved unable to
  change an output after reset, and no test can reach it. The testbench's BIST run on faulty
  macros faults all 32 at once; the place of each macro's bit in BIST_FAIL is checked on the
  routed netlist instead (`make bist-faults`, one stuck bit in each macro in turn).
- The ECO's results move by tens of picoseconds with any change to the nets that it routes again,
  so the top's timing closure rests on one draw (top_eco_12, +0.46 ps at sign-off); `runs/top_timing_closure.rst` has the
  runs that went the other way.
- Run before the top's whole run on `top_final_12`, `make flat-timing` timed an older top
  netlist from the last whole run's folder with the new tiles and reported -11.6 ps inside the
  top; that result was discarded, and the run recorded for `top_final_12` reads the top from the
  short run `top_el_12`. The script now fails unless each level's netlist and parasitics come
  from one sign-off run whose list of judged inputs holds that level's current final DEF with
  its present content (`make flat-timing-test` shows it fail on a changed digest and on inputs
  from two runs).
- The SRAM has a typical-only Liberty, so every figure on paths through it is an estimate.
- In one CI run under load the sign-off command's mutant step stopped with "Text file busy"
  before its first bench run; the same step run again passed.

## Building

The project needs the machine's installed tools: the sign-off command `signoff`, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and KLayout, and the
synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with
their versions. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: what `.ci/run` runs on every landing |
| `make views BLOCK=zcull_tile` | the tile from RTL to its routed layout, GDS, LEF and Liberty views |
| `make place BLOCK=zcull` | the top from synthesis to placement (needs the tile's views) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command |
| `make model` | the Murphi models of the record path (outside CI) |
| `make xprop`, `make scan-sim BLOCK=...`, `make equiv BLOCK=...` | the project's own checks: no unknown control output after reset, scan shift through every chain, equivalence of the last netlist with the RTL |
| `make bist-sim`, `make bist-faults`, `make targets`, `make flat-timing` | BIST through the TAP on the top's final netlist, the same with one stuck bit in each macro in turn, the targets that the sign-off command does not measure, and flat timing of the top with its tiles as netlists (after both sign-off runs) |
| `make targets-test`, `make flat-timing-test` | those checks on bad inputs, where they must fail |
| `make mutant-proof` | equivalence after reset of the mutants in `tests/mutants/cases.txt` with the RTL, and a visible mutant that must be shown different |
| `make chain-table` | the chain table of the hand-off (`doc/scan_chains.rst`) from the placement reports |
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
| `tests/` | the X check, scan shift and BIST benches, and the bad-input tests of the target and flat timing checks |
| `model/` | Murphi models of the record path |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow library: common stages, and setup, floorplan, clock and ECO files per block |
| `tools/` | tool command lines, synthesis script, hooks and versions |
| `scripts/` | the SRAM Liberty copy, floorplan, Vt and target checks, flat timing, chain table, GDS merge, layout picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, and the chain and BIST instruction tables |
| `runs/` | the run table and the records of runs that decided something |
