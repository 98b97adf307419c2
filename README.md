# Euphrates-ZCULL

Euphrates-ZCULL is the early-depth cull unit of a phone GPU's pixel front end. It tests every
8x8 pixel block from the rasterizer against a conservative 16-bit depth record of its position
and sends only the surviving 2x2 quads to the shader cores. It has eight identical hardened
cull tiles (`zcull_tile`, one per shader core) and a top (`zcull`) with 32 record SRAMs, the
record paths, save/restore to tile memory, March C- BIST, an IEEE 1149.1 TAP and AXI4-Lite
registers. It is built in ASAP7 for 1.45 GHz (690 ps) at the slow corner.

<img src="doc/images/zcull.png" width="360" alt="routed zcull"> <img src="doc/images/zcull_tile.png" width="180" alt="routed zcull_tile">

The routed top (368 x 267 um, run `top_route_8`: eight tiles around the SRAM spine) and the
routed tile (80.8 x 81.5 um), drawn by `make picture`.

## Status

The design is **not signed off**. The tile `zcull_tile` passes the whole sign-off (SIGNOFF PASS on
the files of commit 0974c36; its RTL is unchanged since commit 1570e1c). The top `zcull` is routed with no router
violation, but misses setup by 217 ps and hold by 62 ps on its rasterizer input paths, and has
no final stage, GDS, views or sign-off run yet. Every open item stands in `signoff/pending` and below.

What is closed:

- the specification, interface and review table (`doc/`), and the Murphi models of the record
  path, which pass and whose ten counterexamples are directed cases of the testbench;
- the RTL at full size (L = 16) and the self-checking testbench: all twelve runs pass,
  throughput 99.9%; coverage and mutants pass at both levels;
- the tile: synthesis to GDS and views, setup and hold in func, shift and capture at the slow
  and fast corners, equivalence, gate-level simulation, crossings, DRC, LVS, power and IR;
- the top's floorplan, bump-fed grid, 16 chains balanced to one flop, placement, clock tree
  (setup and hold met) and detailed routing with no violation, its equivalence with the RTL, and
  the X check after reset.

What is open, each with its figure in `signoff/pending`: the routed top's timing (the ECO stage
is not written), its final stage, GDS, views and sign-off in the four modes, flat timing across
the levels, BIST on the routed netlist, and its IR drop (the router's estimate is 2.36% on VDD
against the 2.0% share at a pessimistic tile power). `runs/top_spine_routing.rst` records how
the top came to route. The plan's cell estimates were not met in either direction: the
tile has 22,889 cells against 36,000, the top about 66,000 against 30,000.

## Targets and results

Tile figures are from that sign-off run; top figures from run `top_route_8` in
`runs/runs.csv` (estimates on global-route parasitics; those that rest on
the SRAM's typical-only Liberty are estimates too).

| target | limit | tile | top |
|---|---|---|---|
| setup, all modes, SS 0.63 V 100 C | 0 or more | +21 ps (sign-off) | +0.2 ps after the clock tree, -217 ps routed (open) |
| hold, all modes, FF | 0 or more | +8 ps (sign-off) | +6.0 ps after the clock tree, -62 ps routed (open) |
| SLVT share | at most 25% | 7.0% | 11.3% routed |
| hold buffers | under 7% of cell area | 1.1% | 3.6% routed |
| static IR drop at peak | 0.4% tile, 2.0% top | 0.11% (sign-off workload) | 2.36% VDD, 1.97% VSS at 74 mW a tile (open) |
| scan chains | 16, within 2% | 2 of 3,290 | 4,538 to 4,539 flops; shift passes at the clock-tree stage of top_route_6 |
| BIST | passes on the routed netlist | | passes in RTL simulation; routed netlist open |
| throughput | 99% or more | | 99.9% (workload run) |
| record loop | at most 10 cycles | | 8 cycles |
| tile utilization | 72% | 73.6% routed | |
| channels between tiles | at most 8 um | | 7.776 um |
| detailed routing | no violation | 0 | 0 |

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
| `make xprop`, `make scan-sim BLOCK=...`, `make equiv BLOCK=...` | the project's own checks: no unknown control output after reset, scan shift through every chain, equivalence of the last netlist with the RTL |
| `make picture BLOCK=... [PICTURE_STAGE=route]` | the layout pictures above |

Stages are `synth floorplan scan place cts route final views`; each saves a database under
`build/BLOCK/STAGE/` and reruns only when the content of its inputs changes. `build/` may be a
link to a cache folder.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/`, `top/`, and `lib/` (SRAM, clock gate, synchronizer and fixed buffer wrappers) |
| `models/` | the simulation model of the 64x64 register file macro |
| `tb/` | the self-checking testbench and reference model |
| `tests/` | the X check and scan shift benches |
| `model/` | Murphi models of the record path |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow library: common stages, and setup, floorplan, clock and ECO files per block |
| `tools/` | tool command lines, synthesis script, hooks and versions |
| `scripts/` | the SRAM Liberty copy, floorplan and Vt checks, GDS merge, layout picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and the records of runs that decided something |
