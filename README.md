# Claystone-PMX

`pmx` is the polygon-mode expander of a GPU raster engine: it takes screen-space
vertices and faces, decides facing and culling, picks fill, line or point mode for
each face, computes the polygon-offset depth bias, and sends triangles, wide-line
quads and point-sprite quads to the rasterizer in API order over a credited link. It
is one hardened partition on ASAP7 at 1.0 GHz with four `fakeram7_64x256` banks,
instantiated twelve times on the chip.

![clock tree](runs/cts-4.png)

**Status: not signed off.** The RTL is complete at full size and passes its bench,
mutation and coverage checks. The design is placed with its scan chains stitched, has a
clock tree and routes globally without overflow. After the tree and its repair, setup at
SS misses by 15 ps on 24 endpoints (placement parasitics), hold at FF by 76 ps on scan
inputs, and the tree misses its insertion and skew limits. No detailed route has finished, so there is no GDS and no complete `signoff` run
yet (see `runs/`).

Figures are from the RTL of commit 1fb83ff. Flow commits are given with each run.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 1.0 ns, WNS >= 0 | -15.4 ps, 24 endpoints, after the tree and repair (placement parasitics); -177.0 ps on 19 endpoints at placement | runs cts-4 and place-6 (flow 1f4a512) |
| Hold at FF | WNS >= 0 | -75.7 ps, 4,605 endpoints, scan inputs, after the tree (repair stopped after 8,373 buffers) | run cts-4 |
| Configuration clock | 5.0 ns | met after placement | run place-6 |
| Scan shift | 10 ns, eight chains | eight chains flushed in simulation on the netlist of run cts-3 (3,228 cycles); shift timing not run by `signoff` | run cts-3, `scripts/scan_shift.py` |
| Clock insertion, skew | 350 ps, 80 ps | 466.3 ps, 251.0 ps at SS (before routing, placement parasitics); TT and FF not measured on this tree | run cts-4, `scripts/clock_insertion.tcl` |
| Faces per 1,000 cycles, fill, line, point, list | >= 500 | 500, 500, 500, 500 | bench `test=rates`, commit 1fb83ff |
| Primitives per 1,000 cycles, line, point | >= 1,500 | 1,500, 1,500 | bench `test=rates`, commit 1fb83ff |
| First-primitive latency | <= 28 cycles | 24 | bench `test=rates`, commit 1fb83ff |
| Placed cells | about 50,000 | 73,544 at `VRF_ENTRIES` = 12 | run place-6, `scripts/check_cells.tcl` |
| SLVT share | <= 32% | 20.3% | run place-6 |
| Starting utilization | 48% | 48.5% after the scan swap | run place-3 |
| Outline | 1.6:1 | core aspect 1.603 | run place-3 |
| Global-route overflow | none | none, 774 mm of wire | route of run cts-3's database (flow c9ab7e4) |
| Static IR drop | <= 3% | not measured | |
| Coverage, lines and branches | >= 90% | 99.6%, 99.2% (`signoff` coverage) | commit 1fb83ff |
| Mutants | 26 of 30, 14 of 20 | 100%, 100% (`signoff` mutants), no survivor | commit 1fb83ff |

## Closed and open

Closed: the specification (`doc/`), the bit-exact reference model and its cases, the
two protocol models (`make model`), the full RTL, the bench's nine runs, coverage and
mutants, the four-state reset check, the constraints of both modes with their crossing
entries, the flow through placement with stitched scan chains, the floorplan, chain and
early `signoff` checks on the placed design, and global routing without overflow.

Open, each listed in `signoff/pending`: setup timing (15 ps short after the tree, no routed
figure), the placed cell count, hold on the scan inputs, the clock
tree's insertion delay and skew (the tree builder delays every free flop to match the
clock-gated branches), and detailed routing, GDS, a complete `signoff` run in both modes and
IR drop, none of which has finished. The first detailed route, of run cts-2's database, was
stopped after an hour in its first pass with 26,000 violations, mostly on M2; the flow now
keeps more of M2 and M3 in reserve at global route. RTL freeze is not declared, because the
timing misses may still call for RTL changes. The locked planned size of 100,000 cells
differs from the specification's estimate of about 50,000 and is listed too. The hand-off
views script (`make views`) has run only on an unrouted database.

## Tools

The project needs the `signoff` command, which is its sign-off: only a `SIGNOFF PASS`
from it is signed off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3 and, for
`make model`, Rumur (Debian package `rumur`).

## Use

| Command | Does |
|---|---|
| `make ci` | The test command: `signoff` lock, design, bench and mutant checks, the four-state check, the flow through placement with its checks, and the early check |
| `make place` | Synthesis, scan swap, floorplan, grid, placement and scan stitching in `build/flow` |
| `make final` | Clock tree, routing, fill, final report and GDS |
| `make signoff` | `make final`, then the complete `signoff` run and the own scripts: scan shift, four-state reset, insertion delay and skew at SS, TT and FF, cell count and SLVT share, floorplan and chain checks |
| `make clock-insertion` | Insertion delay and skew over every flop, clock gate and bank clock pin, one corner a session |
| `make views` | Hand-off views: abstract LEF, a Liberty model and parasitics for SS, TT and FF (one corner a session), netlist, SDC and GDS in `build/views` |
| `make model` | The Murphi models of link ordering and the reorder buffer |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make xcheck` | Four-state Icarus run: no control output unknown after reset |

The feed points of the chip's grid in `signoff/pmx.toml` are written from the routed
database by `scripts/power_sources.tcl`.
