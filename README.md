# Claystone-PMX

`pmx` is the polygon-mode expander of a GPU raster engine: it takes screen-space
vertices and faces, decides facing and culling, picks fill, line or point mode for
each face, computes the polygon-offset depth bias, and sends triangles, wide-line
quads and point-sprite quads to the rasterizer in API order over a credited link. It
is one hardened partition on ASAP7 at 1.0 GHz with four `fakeram7_64x256` banks,
instantiated twelve times on the chip.

![routed layout](runs/route-5.png)

**Status: not signed off.** The RTL is frozen at commit 1fb83ff and passes its bench,
mutation and coverage checks. The latest layout is run route-5: route-4's database (the flow
of commit 5f3363f and its ECO stage) taken through the closing ECO round
(`flow/eco_close.tcl`, commit be01508) and the threshold-voltage round (`flow/eco_vt.tcl`,
commit 08b6b24), and judged by `make signoff FLOW_VARIANT=depth NUM_CORES=12
SIGNOFF_FLAGS=--record` (figures in `runs/signoff.csv`). Setup (+5.0 ps at SS), hold
(+1.1 ps at FF, both modes) and the port registers' clock skew (36.2 ps against 50) are now
met. Open: 54 pins over the 320 ps slew limit on the nets of four drivers, which the closing
round's whole-block route lengthened and no repair followed (electrical); two V1 corner-spacing
faults that the router does not see (drc); the rtl check's fault on 100 `u_setup` registers,
for which an own proof, `scripts/register_cones.py`, stands in; the clock tree's skew against
80 ps; and the placed cell count. A second run on the same database with the pending list
brought up to date (`signoff run signoff/pmx.toml -D variant=depth_vt --out
build/signoff/route-5 -j 8`) gives SIGNOFF OPEN: 26 checks pass, and rtl, drc and electrical are open.

Figures are from the RTL of commit 1fb83ff. Flow commits are given with each run in `runs/`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 1.0 ns, WNS >= 0 | +5.0 ps, routed and extracted (`signoff` slack) | run route-5 |
| Hold at SS, TT, FF | WNS >= 0 | +1.1 ps at FF, +10.1 at TT, +13.4 at SS, both modes (`signoff` slack) | run route-5 |
| Configuration clock | 5.0 ns | met, routed (`signoff` slack) | run route-5 |
| Scan shift | 10 ns, eight chains | shift mode passes setup and hold at every corner (`signoff`); eight chains of 11,150 flops flushed in simulation on route-5's final netlist (3,228 cycles) | run route-5, `scripts/scan_shift.py` |
| Clock insertion, skew | 350 ps, 80 ps | routed: 300.2 and 114.3 ps at SS, 238.6 and 93.2 at TT, 206.5 and 83.1 at FF | run route-5, `scripts/clock_insertion.tcl` |
| Clock-pin slew, port skew | 60 ps at TT; 50 ps | 47.1 ps; port registers within 36.2 ps of their mean at SS (31.4 at TT, 29.8 at FF) (`signoff` clocks) | run route-5 |
| Slew, capacitance | Liberty limits | capacitance met; 54 pins over the 320 ps slew limit at SS (39 at TT, 47 at FF), worst 355.9 ps (`signoff` electrical) | run route-5 |
| Faces per 1,000 cycles, fill, line, point, list | >= 500 | 500, 500, 500, 500 | bench `test=rates`, commit 1fb83ff |
| Primitives per 1,000 cycles, line, point | >= 1,500 | 1,500, 1,500 | bench `test=rates`, commit 1fb83ff |
| First-primitive latency | <= 28 cycles | 24 | bench `test=rates`, commit 1fb83ff |
| Placed cells | about 50,000 | 86,034 on the final database at `VRF_ENTRIES` = 12 (73,544 at placement, run place-6) | run route-5, `scripts/check_cells.tcl` |
| SLVT share | <= 32% | 18.6% | run route-5, `scripts/check_cells.tcl` |
| Starting utilization | 48% | 48.5% after the scan swap | run place-3 |
| Outline | 1.6:1 | core aspect 1.603 | run place-3 |
| Clock pin | middle of the south edge | 14.6 um from it, just west of bank 0, which covers the middle (`scripts/check_floorplan.tcl`, limit 20 um) | runs cts-7, route-4 |
| Routing | no overflow, clean | no global-route overflow, no router violation (`signoff` routing); lvs passes; drc finds 2 V1 corner-spacing faults in the 77 windows it read | run route-5 |
| Netlist against RTL | equal | equiv passes; rtl reports 100 registers of the four `u_setup` delta vectors, a fault of the check; `scripts/register_cones.py` proves them equal on the synthesized netlist | run route-5 |
| Power at 1.0 GHz | no target | 41.2 mW on the workload (`signoff` power, TT) | run route-5 |
| Static IR drop | <= 3% | 2.40% (16.8 mV, VSS), feed points on the M7 straps (`signoff` ir) | run route-5 |
| Coverage, lines and branches | >= 90% | 99.6%, 99.2% (`signoff` coverage, in CI) | commit 1fb83ff |
| Mutants | 26 of 30, 14 of 20 | 100%, 100% (`signoff` mutants), no survivor | commit 1fb83ff |

## Closed and open

Closed: the specification (`doc/`), the bit-exact reference model and its cases, the
two protocol models (`make model`), the full RTL (frozen at 1fb83ff), the bench's runs,
coverage and mutants in CI, the four-state reset check, the constraints of both modes with
their crossing entries, scan swap and stitching with the shift simulation, placement with
its floorplan, chain and early checks, the clock tree's insertion delay, and a routed GDS
with a complete `signoff` run (route-5) in which setup, hold, port skew, clock slew,
structure, equiv, gatesim, lvs, routing, power, ir, grid, crossings and the constraint checks
pass.

Open, each in `signoff/pending`: slew on the nets of four drivers (electrical), two via
spacing faults that the router does not see and that came back at the same places after a
whole-block route (drc), the clock tree's skew (114.3 ps at SS against 80), the rtl check's
fault, the placed cell count and the locked planned size. The drc deck reads 77 of the die's
384 windows; the others are not checked.

Weaknesses of the ECO stages, seen in route-5: on route-4's database an incremental detailed
route stops on DRT-1231 at scan-enable pins, and a restart or a whole-block route on the
incremental global router's guides did not converge (146 and 245 violations), so the closing
round routes the whole block on a new global route, which moves setup and hold by about 10 ps
from its repair. Its resizer stops on stale global routes (RSZ-0074), so it holds those nets and
runs no `repair_design`, which left the slew misses above. `flow/eco.tcl`, the first round, keeps
its own copy of the procedures that `flow/eco_lib.tcl` now holds for the closing round, and
`flow/eco_lib.tcl` still carries the incremental-route procedures that the closing round no
longer calls; moving the first round onto the library reruns it (about an hour).

`make signoff` has run in this form from `depth_eco` on: the stamps of the first round and of
the closing round were set by hand to the current keys, since both were run through the flow's
run target step by step (route-4, route-5), and `make signoff` then ran the threshold-voltage
round's fill, final report and GDS, the `signoff` run and the own scripts. From an empty
`build/`, the flow to route-3 took 72 minutes (`make final`); the whole chain from an empty
`build/` through both ECO rounds has not run in one go. The hand-off views were last written
from route-4's database; `make views` writes them from the threshold-voltage variant.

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
| `make signoff` | `make eco-fix`, then the complete `signoff` run of the variant `NAME_fix` and the own scripts: scan shift, four-state reset, insertion delay and skew at SS, TT and FF, cell count and SLVT share, floorplan and chain checks, the register-cone proof; `SIGNOFF_FLAGS=--record` records the figures. The runs of record used `FLOW_VARIANT=depth NUM_CORES=12` |
| `make eco` | ECO round on the routed database (`flow/eco_extract.tcl`, `flow/eco.tcl`): port buffers, slew, setup and hold repair on extracted parasitics and a detailed route, as the variant `NAME_eco` with its own fill, final report and GDS |
| `make eco-close` | Closing ECO round on the first round's result (`flow/eco_close.tcl`): the drc check of `signoff` on the first round's GDS, late port registers' gates off their leaf buffers, setup and hold repair with 10 ps margins, a new global route and a whole-block detailed route, as the variant `NAME_close` |
| `make eco-vt` | Threshold-voltage round (`flow/eco_vt.tcl`): cells of paths under a 3 ps setup margin take their SLVT twins, no wire changes; the variant `NAME_vt` with its own fill, final report and GDS |
| `make eco-fix` | Fixing round (`flow/eco_fix.tcl`) on the threshold-voltage variant: the drc check of `signoff` on its GDS; nets with a pin over 280 ps of slew repaired by the resizer with every other net held; each cell under a V1 drc marker moved by one site; setup and hold repair with 10 ps margins; a new global route and a whole-block detailed route, as the variant `NAME_fix` with its own fill, final report and GDS |
| `make register-cones` | Proof of the four `u_setup` delta vectors' next states against the RTL on the synthesized netlist, with merged registers tied (about 20 minutes); `make register-cones-bad` must fail on a changed copy |
| `make clock-insertion` | Insertion delay and skew over every flop, clock gate and bank clock pin, one corner a session |
| `make views` | Hand-off views of the fixing variant: abstract LEF, a Liberty model and parasitics for SS, TT and FF (one corner a session), netlist, SDC and GDS in `build/views` |
| `make model` | The Murphi models of link ordering and the reorder buffer |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make xcheck` | Four-state Icarus run: no control output unknown after reset |

The feed points of the chip's grid in `signoff/pmx.toml` are written from the routed
database by `scripts/power_sources.tcl`.
