# Claystone-PMX

`pmx` is the polygon-mode expander of a GPU raster engine: it takes screen-space
vertices and faces, decides facing and culling, picks fill, line or point mode for
each face, computes the polygon-offset depth bias, and sends triangles, wide-line
quads and point-sprite quads to the rasterizer in API order over a credited link. It
is one hardened partition on ASAP7 at 1.0 GHz with four `fakeram7_64x256` banks,
instantiated twelve times on the chip.

![routed layout](runs/route-1.png)

**Status: not signed off.** The RTL is frozen at commit 1fb83ff and passes its bench,
mutation and coverage checks. The first complete route (run route-1, on run cts-4's
database) has a GDS and a complete `signoff` run in both modes at SS, TT and FF. It misses
setup by 26 ps on 4 endpoints, hold by 31 ps on 926 scan inputs at FF, and the slew limit on
23 pins; six scan ports lack a port buffer; one M2 spacing violation is left at a bank pin;
and `signoff`'s rtl check finds 100 registers of `u_setup` whose next state differs from the
RTL, a fault not yet explained (equiv proves the final netlist equal to the synthesized one).
Verdict: SIGNOFF FAIL. The clock tree misses its insertion and skew
limits. A later flow (run cts-5, scan chains ordered by clock branch) meets setup after the
tree and leaves 13 hold misses at placement parasitics, but is not yet routed.

Figures are from the RTL of commit 1fb83ff. Flow commits are given with each run in `runs/`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 1.0 ns, WNS >= 0 | -25.6 ps, 4 endpoints, routed and extracted (`signoff` slack); cts-5: none failing after the tree (placement parasitics) | runs route-1, cts-5 |
| Hold at SS, TT, FF | WNS >= 0 | -31.0 ps at FF on 926 endpoints, 628 at TT, 249 at SS, scan inputs (`signoff` slack, both modes); cts-5: -8.8 ps on 13 endpoints at FF before routing | runs route-1, cts-5 |
| Configuration clock | 5.0 ns | met, routed (`signoff` slack) | run route-1 |
| Scan shift | 10 ns, eight chains | shift mode passes setup at every corner, hold as in func (`signoff`); eight chains flushed in simulation on cts-5's netlist (3,228 cycles) | runs route-1, cts-5, `scripts/scan_shift.py` |
| Clock insertion, skew | 350 ps, 80 ps | 466.3 ps, 251.0 ps at SS (cts-4, placement parasitics); 459.2 ps, 243.9 ps (cts-5); not measured routed, nor at TT and FF | `scripts/clock_insertion.tcl` |
| Faces per 1,000 cycles, fill, line, point, list | >= 500 | 500, 500, 500, 500 | bench `test=rates`, commit 1fb83ff |
| Primitives per 1,000 cycles, line, point | >= 1,500 | 1,500, 1,500 | bench `test=rates`, commit 1fb83ff |
| First-primitive latency | <= 28 cycles | 24 | bench `test=rates`, commit 1fb83ff |
| Placed cells | about 50,000 | 73,544 at `VRF_ENTRIES` = 12 (73,562 in cts-5) | run place-6, `scripts/check_cells.tcl` |
| SLVT share | <= 32% | 20.3% | runs place-6, cts-5 |
| Starting utilization | 48% | 48.5% after the scan swap | run place-3 |
| Outline | 1.6:1 | core aspect 1.603 | run place-3 |
| Routing | no overflow, clean | no global-route overflow; 1 M2 spacing violation left by detailed routing (`signoff` routing); drc and lvs pass | run route-1 |
| Netlist against RTL | equal | equiv passes; rtl fails on 100 registers of `u_setup.delta_x1_3` | run route-1 |
| Static IR drop | <= 3% | 1.29% (9.0 mV, worst supply), feed points on the M7 straps (`signoff` ir) | run route-1 |
| Coverage, lines and branches | >= 90% | 99.6%, 99.2% (`signoff` coverage, in CI) | commit 1fb83ff |
| Mutants | 26 of 30, 14 of 20 | 100%, 100% (`signoff` mutants), no survivor | commit 1fb83ff |

## Closed and open

Closed: the specification (`doc/`), the bit-exact reference model and its cases, the
two protocol models (`make model`), the full RTL (frozen at 1fb83ff), the bench's runs,
coverage and mutants in CI, the four-state reset check, the constraints of both modes with
their crossing entries, scan swap and stitching with the shift simulation, placement with
its floorplan, chain and early checks, global routing without overflow, and the first GDS
with a complete `signoff` run, in which lvs, equiv, gatesim, power, ir, grid, crossings,
clocks and the constraint checks pass.

Open, each in `signoff/pending`: the rtl check's register mismatch, setup (26 ps on 4 endpoints) and hold (926 scan inputs at
FF) on the routed design, 23 slew misses and six unbuffered scan ports, the clock tree's
insertion delay and skew (the tree builder puts the 84 clock gates on its macro tree and
delays the free flops to match), the placed cell count, and the locked planned size. Run
cts-5's flow, which `make signoff FLOW_VARIANT=gs` continues from its global route, is not
yet routed; `make signoff` has not run end to end from a clean checkout. The ECO stage
(`make eco`) stopped at its first report on route-1 and has not run since its fix. The
hand-off views (`make views`) have run only on an unrouted database. The rtl check's 100
differing registers are open and unexplained. Every item of the `signoff` run is given in
`runs/route-1.rst`.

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
| `make eco` | ECO round on the routed database (`flow/eco.tcl`): repair on extracted parasitics and an incremental route, as the variant `NAME_eco` with its own GDS; not yet run to its end |
| `make clock-insertion` | Insertion delay and skew over every flop, clock gate and bank clock pin, one corner a session |
| `make views` | Hand-off views: abstract LEF, a Liberty model and parasitics for SS, TT and FF (one corner a session), netlist, SDC and GDS in `build/views` |
| `make model` | The Murphi models of link ordering and the reorder buffer |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make xcheck` | Four-state Icarus run: no control output unknown after reset |

The feed points of the chip's grid in `signoff/pmx.toml` are written from the routed
database by `scripts/power_sources.tcl`.
