# Euphrates-ZCULL

Euphrates-ZCULL is the early-depth cull unit of a phone GPU's pixel front end. It tests every
8x8 pixel block from the rasterizer against a conservative 16-bit depth record of its position
and sends only the surviving 2x2 quads to the shader cores. It has eight identical hardened
cull tiles (`zcull_tile`, one per shader core) and a top (`zcull`) with 32 record SRAMs, the
record paths, save/restore to tile memory, March C- BIST, an IEEE 1149.1 TAP and AXI4-Lite
registers. It is built in ASAP7 for 1.45 GHz (690 ps) at the slow corner.

<img src="doc/images/zcull_tile.png" width="240" alt="routed zcull_tile">

The routed tile, 80.8 x 81.5 um (the top's layout is not routed yet).

## Status

The design is **not signed off**. The tile `zcull_tile` passes the whole sign-off (SIGNOFF PASS,
commit 47175e0 rebuilt from a clean clone). The top `zcull` is placed and has its clock tree,
but its global routes overflow across the SRAM spine, so it has no routed layout, GDS, views or
sign-off run yet; the RTL change that narrows the spine's crossings is in progress. Every open
item stands in `signoff/pending` and in the table below.

What is closed:

- the specification, interface and review table (`doc/`), and the Murphi models of the record
  path, which pass and whose ten counterexamples are directed cases of the testbench;
- the RTL at full size (L = 16) and the self-checking testbench: all twelve runs pass on the RTL,
  throughput 99.9%;
- the tile: synthesis to GDS and views, setup and hold closed in func, shift and capture at the
  slow and fast corners, equivalence, gate-level simulation, coverage, mutants, DRC, LVS and IR;
- the top's floorplan, bump-fed power grid, 16 chains balanced to one flop, placement within 5%
  of the period, and its equivalence with the RTL at the clock-tree stage.

What is open: the top's routing and everything after it (detailed route, GDS, extraction, views,
the top's sign-off in its four modes, flat timing across the levels, BIST and scan shift on the
routed netlist), the top's timing after the clock tree, and the top's IR drop against the
sign-off's own resistances.

## Targets and results

Figures are from commit 47175e0 (tile sign-off run in a clean clone) and from runs
`top_place_4` and `top_cts_4` for the top (`runs/runs.csv`). Top figures are estimates on
unrouted layouts, and those that rest on the SRAM's typical-only Liberty are estimates too.

| target | limit | tile | top |
|---|---|---|---|
| setup, all modes, SS 0.63 V 100 C | 0 or more | +21 ps (sign-off) | -28 ps placed, -215 ps after the clock tree (open) |
| hold, all modes, FF | 0 or more | +8 ps (sign-off) | +6 ps after the clock tree |
| SLVT share | at most 25% | 7.0% | 10.0% after the clock tree |
| hold buffers | under 7% of cell area | 1.1% | 1.75% after the clock tree |
| static IR drop at peak | 0.4% tile, 2.0% top | 0.11% (sign-off, workload) | 1.68% VDD, 1.97% VSS at a pessimistic tile power (router's estimate, open) |
| scan chains | 16, within 2% | 2 of 3,290 | 4,502 to 4,503 flops, shift simulation passes on the clock-tree netlist |
| BIST | passes on the routed netlist | | passes in RTL simulation; routed netlist open |
| throughput | 99% or more | | 99.9% (workload run) |
| record loop | at most 10 cycles | | 8 cycles |
| tile utilization | 72% | 73.6% routed | |
| channels between tiles | at most 8 um | | 7.776 um |
| cells (plan) | 36,000 tile, 30,000 top | 22,889 synthesized | about 64,600 synthesized |

The sign-off command `signoff` (on the machine's PATH) is the project's sign-off; only SIGNOFF
PASS at every level counts as signed off.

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

Stages are `synth floorplan scan place cts route final views`; each saves a database under
`build/BLOCK/STAGE/` and reruns only when the content of its inputs changes. `build/` may be a
link to a cache folder.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/`, `top/`, and `lib/` (SRAM, clock gate, synchronizer and fixed buffer wrappers) |
| `models/` | the simulation model of the 64x64 register file macro |
| `tb/` | the self-checking testbench and reference model |
| `model/` | Murphi models of the record path |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow library: common stages, and setup, floorplan, clock and ECO files per block |
| `tools/` | tool command lines, synthesis script, hooks and versions |
| `scripts/` | the SRAM Liberty copy, floorplan and Vt checks, GDS merge, layout picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and the records of runs that decided something |
