# Claystone-PMX

`pmx` is the polygon-mode expander of a GPU raster engine: it takes screen-space
vertices and faces, decides facing and culling, picks fill, line or point mode for
each face, computes the polygon-offset depth bias, and sends triangles, wide-line
quads and point-sprite quads to the rasterizer in API order over a credited link. It
is one hardened partition on ASAP7 at 1.0 GHz with four `fakeram7_64x256` banks,
instantiated twelve times on the chip.

![routed layout](runs/route-2.png)

**Status: not signed off.** The RTL is frozen at commit 1fb83ff and passes its bench,
mutation and coverage checks. The latest complete route (run route-2, on run cts-5's
database, flow c62d754) is clean: no global-route overflow and no detailed-routing
violation. Its complete `signoff` run in both modes at SS, TT and FF misses setup by 44 ps
on 17 endpoints, hold by 17 ps on 16 scan inputs at FF, the slew limit on 18 pins and the
60 ps clock-pin slew at TT on 29 pins, and five scan ports lack a port buffer.
The rtl check's 100 differing registers of `u_setup` are a fault of the check (see
`signoff/pending`). An own proof, `scripts/register_cones.py`, stands in for them.
Verdict: SIGNOFF OPEN, with every failing item listed in `signoff/pending`. The ECO stage repaired setup, hold, slew and the port buffers on
route-2's database, but its detailed route rerouted the whole block and was stopped. The
clock tree misses its insertion and skew limits.

Figures are from the RTL of commit 1fb83ff. Flow commits are given with each run in `runs/`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 1.0 ns, WNS >= 0 | -44.2 ps, 17 endpoints, routed and extracted (`signoff` slack) | run route-2 |
| Hold at SS, TT, FF | WNS >= 0 | -17.1 ps at FF on 16 endpoints, 3 at TT, 2 at SS, scan inputs (`signoff` slack, both modes) | run route-2 |
| Configuration clock | 5.0 ns | met, routed (`signoff` slack) | run route-2 |
| Scan shift | 10 ns, eight chains | shift mode passes setup at every corner, hold as in func (`signoff`); eight chains of 11,150 flops flushed in simulation on route-2's final netlist (3,228 cycles) | run route-2, `scripts/scan_shift.py` |
| Clock insertion, skew | 350 ps, 80 ps | routed: 364.3 and 211.9 ps at SS, 288.1 and 167.6 at TT, 248.0 and 144.5 at FF (route-2); at placement, the one-tree flow reads 355.8 and 137.6 ps at SS (cts-6), 400.9 and 191.8 rebuilt (cts-7) | runs route-2, cts-6, cts-7, `scripts/clock_insertion.tcl` |
| Clock-pin slew | 60 ps at TT | 69.7 ps, 29 pins over (`signoff` clocks) | run route-2 |
| Faces per 1,000 cycles, fill, line, point, list | >= 500 | 500, 500, 500, 500 | bench `test=rates`, commit 1fb83ff |
| Primitives per 1,000 cycles, line, point | >= 1,500 | 1,500, 1,500 | bench `test=rates`, commit 1fb83ff |
| First-primitive latency | <= 28 cycles | 24 | bench `test=rates`, commit 1fb83ff |
| Placed cells | about 50,000 | 73,544 at `VRF_ENTRIES` = 12 (73,562 in cts-5) | run place-6, `scripts/check_cells.tcl` |
| SLVT share | <= 32% | 20.3% | runs place-6, cts-5 |
| Starting utilization | 48% | 48.5% after the scan swap | run place-3 |
| Outline | 1.6:1 | core aspect 1.603 | run place-3 |
| Clock pin | middle of the south edge | route-2: 115 um from it, in the south-west corner; flow 27ceba8: 14.6 um, just west of bank 0, which covers the middle (`scripts/check_floorplan.tcl`, limit 20 um) | runs route-2, cts-7 |
| Routing | no overflow, clean | no global-route overflow, no violation (`signoff` routing); drc and lvs pass | run route-2 |
| Netlist against RTL | equal | equiv passes; rtl reports 100 registers of the four `u_setup` delta vectors, a fault of the check; `scripts/register_cones.py` proves them equal on route-1's netlist | runs route-1, route-2 |
| Power at 1.0 GHz | no target | 38.8 mW on the workload (`signoff` power, TT) | run route-2 |
| Static IR drop | <= 3% | 1.63% (11.4 mV, worst supply), feed points on the M7 straps (`signoff` ir) | run route-2 |
| Coverage, lines and branches | >= 90% | 99.6%, 99.2% (`signoff` coverage, in CI) | commit 1fb83ff |
| Mutants | 26 of 30, 14 of 20 | 100%, 100% (`signoff` mutants), no survivor | commit 1fb83ff |

## Closed and open

Closed: the specification (`doc/`), the bit-exact reference model and its cases, the
two protocol models (`make model`), the full RTL (frozen at 1fb83ff), the bench's runs,
coverage and mutants in CI, the four-state reset check, the constraints of both modes with
their crossing entries, scan swap and stitching with the shift simulation, placement with
its floorplan, chain and early checks, and a clean route with GDS and a complete `signoff`
run (route-2), in which routing, drc, lvs, equiv, gatesim, power, ir, grid, crossings and
the constraint checks pass.

Open, each in `signoff/pending`: setup (44 ps on 17 endpoints) and hold (16 scan inputs at
FF) on the routed design, 18 slew misses, 29 clock pins over the clock slew limit at TT,
five unbuffered scan ports, the clock tree's insertion delay and skew, the rtl check's
fault, the placed cell count and the locked planned size. The ECO stage (`make eco`) fixes
the first four on the database, but its detailed route reroutes every net and has not
finished (run route-2). The one-tree clock flow of commit 27ceba8 is built to the tree
(run cts-7), is worse there than the same settings on cts-5's placement (cts-6), and is
not routed. `make signoff` has not run end to end from a clean checkout, and the hand-off
views (`make views`) have run only on an unrouted database. The `signoff` output of the
latest run is given in `runs/route-2.rst`.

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
| `make signoff` | `make final`, then the complete `signoff` run and the own scripts: scan shift, four-state reset, insertion delay and skew at SS, TT and FF, cell count and SLVT share, floorplan and chain checks, the register-cone proof |
| `make eco` | ECO round on the routed database (`flow/eco.tcl`): port buffers, slew, setup and hold repair on extracted parasitics and an incremental route, as the variant `NAME_eco` with its own GDS; its detailed route reroutes the whole block (run route-2) |
| `make register-cones` | Proof of the four `u_setup` delta vectors' next states against the RTL on the synthesized netlist, with merged registers tied (about 20 minutes); `make register-cones-bad` must fail on a changed copy |
| `make clock-insertion` | Insertion delay and skew over every flop, clock gate and bank clock pin, one corner a session |
| `make views` | Hand-off views: abstract LEF, a Liberty model and parasitics for SS, TT and FF (one corner a session), netlist, SDC and GDS in `build/views` |
| `make model` | The Murphi models of link ordering and the reorder buffer |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make xcheck` | Four-state Icarus run: no control output unknown after reset |

The feed points of the chip's grid in `signoff/pmx.toml` are written from the routed
database by `scripts/power_sources.tcl`.
