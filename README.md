# Claystone-PMX

`pmx` is the polygon-mode expander of a GPU raster engine: it takes screen-space
vertices and faces, decides facing and culling, picks fill, line or point mode for
each face, computes the polygon-offset depth bias, and sends triangles, wide-line
quads and point-sprite quads to the rasterizer in API order over a credited link. It
is one hardened partition on ASAP7 at 1.0 GHz with four `fakeram7_64x256` banks,
instantiated twelve times on the chip.

![placement](runs/place-3.png)

**Status: not signed off.** The RTL is complete at full size and passes its bench,
mutation and coverage checks. The design is placed with its scan chains stitched, has a
clock tree and routes globally without overflow, but setup misses by 147 ps at SS and
hold by 66 ps at FF after the tree. Detailed routing, GDS and a complete `signoff` run
have not been made (see `runs/`).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 1.0 ns, WNS >= 0 | WNS -147.2 ps after the tree and repair (placement parasitics); -212.9 ps at placement | runs cts-2 and place-3 (RTL a9858ce, flow 989134a) |
| Hold at FF | WNS >= 0 | -66.3 ps after the tree, 689 endpoints, scan inputs | run cts-2 |
| Configuration clock | 5.0 ns | met after placement | run place-3 |
| Scan shift | 10 ns, eight chains | chains stitched and flushed in simulation; shift timing not run | run place-3, `scripts/scan_shift.py` |
| Clock insertion, skew | 350 ps, 80 ps | 480.4 ps, 267.1 ps at SS; 390.6 ps, 216.7 ps at TT; 340.3 ps, 188.7 ps at FF (before routing, placement parasitics) | run cts-2, `scripts/clock_insertion.tcl` |
| Faces per 1,000 cycles, fill, line, point, list | >= 500 | 500, 500, 500, 500 | bench `test=rates`, commit d66d38f |
| Primitives per 1,000 cycles, line, point | >= 1,500 | 1,500, 1,500 | bench `test=rates` |
| First-primitive latency | <= 28 cycles | 22 | bench `test=rates` |
| Placed cells | about 50,000 | 72,082 at `VRF_ENTRIES` = 12 | run place-3, `scripts/check_cells.tcl` |
| SLVT share | <= 32% | 10.7% | run place-3 |
| Starting utilization | 48% | 48.5% after the scan swap | run place-3 |
| Outline | 1.6:1 | core aspect 1.603 | run place-3 |
| Global-route overflow | none | none, 739 mm of wire | run grt-1 |
| Static IR drop | <= 3% | not measured | |
| Coverage, lines and branches | >= 90% | passes (`signoff` coverage, 3 of 3) | commit d66d38f (RTL a9858ce) |
| Mutants | 26 of 30, 14 of 20 | passes (`signoff` mutants, 2 of 2), no survivor | commit d66d38f (RTL a9858ce) |

## Closed and open

Closed: the specification (`doc/`), the bit-exact reference model and its cases, the
two protocol models (`make model`), the full RTL, the bench's nine runs, coverage and
mutants, the four-state reset check, the constraints of both modes with their crossing
entries, the flow through placement with stitched scan chains, and the floorplan, chain
and early `signoff` checks on the placed design.

Open, each listed in `signoff/pending`: setup timing (the setup unit's slope products and
the lanes' pick stage), the placed cell count, hold on the scan inputs, the clock tree's
insertion delay and skew, and detailed routing, GDS, a complete `signoff` run in both
modes and IR drop, none of which has run. RTL freeze is not declared, because the timing misses call for
further RTL changes. The locked planned size of 100,000 cells differs from the
specification's estimate of about 50,000 and is listed too.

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
| `make model` | The Murphi models of link ordering and the reorder buffer |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make xcheck` | Four-state Icarus run: no control output unknown after reset |

The feed points of the chip's grid in `signoff/pmx.toml` are written from the routed
database by `scripts/power_sources.tcl`.
