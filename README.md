# Claystone-PMX

`pmx` is the polygon-mode expander of a GPU raster engine: it takes screen-space
vertices and faces, decides facing and culling, picks fill, line or point mode for
each face, computes the polygon-offset depth bias, and sends triangles, wide-line
quads and point-sprite quads to the rasterizer in API order over a credited link. It
is one hardened partition on ASAP7 at 1.0 GHz with four `fakeram7_64x256` banks,
instantiated twelve times on the chip.

![routed layout](runs/route-4.png)

**Status: not signed off.** The RTL is frozen at commit 1fb83ff and passes its bench,
mutation and coverage checks. The latest layout is run route-4: the flow of commit 5f3363f
(one clock tree, gates cloned into groups of at most 24 flops and 50 um, every sink at one
tree depth) on route-3's placement, then the ECO stage of commit c569d85 with the port-net
naming of commit 9c0e317 applied to its routed database. Its complete `signoff` run in both
modes at SS, TT and FF (recorded in `runs/signoff.csv`) misses setup by 5.7 ps on 2
endpoints and hold by 3.7 ps on one scan link at FF, both left by the ECO's whole-block
reroute. That run failed drc, clocks and electrical, and the pending list was brought up to
date from it. A second run on the same database with that list
(`signoff run signoff/pmx.toml -D variant=depth_eco --out build/signoff/route-4 -j 12`) gives
SIGNOFF OPEN: 25 checks pass, and rtl, drc, slack and clocks are open. The rtl check's 100 differing registers of `u_setup` are a
fault of the check (see `signoff/pending`), and an own proof, `scripts/register_cones.py`,
stands in for them. The clock tree meets its insertion limit at every corner and misses
its 80 ps skew limit.

Figures are from the RTL of commit 1fb83ff. Flow commits are given with each run in `runs/`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 1.0 ns, WNS >= 0 | -5.7 ps, 2 endpoints, routed and extracted (`signoff` slack) | run route-4 |
| Hold at SS, TT, FF | WNS >= 0 | -3.7 ps at FF on 1 scan link; TT and SS met (`signoff` slack, both modes) | run route-4 |
| Configuration clock | 5.0 ns | met, routed (`signoff` slack) | run route-4 |
| Scan shift | 10 ns, eight chains | shift mode passes setup at every corner, hold as in func (`signoff`); eight chains of 11,150 flops flushed in simulation on route-4's final netlist (3,228 cycles) | run route-4, `scripts/scan_shift.py` |
| Clock insertion, skew | 350 ps, 80 ps | routed: 320.4 and 134.7 ps at SS, 260.1 and 114.9 at TT, 229.7 and 106.5 at FF | run route-4, `scripts/clock_insertion.tcl` |
| Clock-pin slew | 60 ps at TT | met at every corner (`signoff` clocks); port-register skew 54.9 ps at SS against 50, 23 of 952 port registers over | run route-4 |
| Slew, capacitance | Liberty limits | met at every corner, ports buffered (`signoff` electrical) | run route-4 |
| Faces per 1,000 cycles, fill, line, point, list | >= 500 | 500, 500, 500, 500 | bench `test=rates`, commit 1fb83ff |
| Primitives per 1,000 cycles, line, point | >= 1,500 | 1,500, 1,500 | bench `test=rates`, commit 1fb83ff |
| First-primitive latency | <= 28 cycles | 24 | bench `test=rates`, commit 1fb83ff |
| Placed cells | about 50,000 | 85,893 on the final database at `VRF_ENTRIES` = 12 (73,544 at placement, run place-6) | run route-4, `scripts/check_cells.tcl` |
| SLVT share | <= 32% | 18.6% | run route-4, `scripts/check_cells.tcl` |
| Starting utilization | 48% | 48.5% after the scan swap | run place-3 |
| Outline | 1.6:1 | core aspect 1.603 | run place-3 |
| Clock pin | middle of the south edge | 14.6 um from it, just west of bank 0, which covers the middle (`scripts/check_floorplan.tcl`, limit 20 um) | runs cts-7, route-4 |
| Routing | no overflow, clean | no global-route overflow, no router violation (`signoff` routing); lvs passes; drc finds 3 V1 corner-spacing faults in the 77 windows it read | run route-4 |
| Netlist against RTL | equal | equiv passes; rtl reports 100 registers of the four `u_setup` delta vectors, a fault of the check; `scripts/register_cones.py` proves them equal on the synthesized netlist | run route-4 |
| Power at 1.0 GHz | no target | 41.2 mW on the workload (`signoff` power, TT) | run route-4 |
| Static IR drop | <= 3% | 2.45% (17.1 mV, worst supply), feed points on the M7 straps (`signoff` ir) | run route-4 |
| Coverage, lines and branches | >= 90% | 99.6%, 99.2% (`signoff` coverage, in CI) | commit 1fb83ff |
| Mutants | 26 of 30, 14 of 20 | 100%, 100% (`signoff` mutants), no survivor | commit 1fb83ff |

## Closed and open

Closed: the specification (`doc/`), the bit-exact reference model and its cases, the
two protocol models (`make model`), the full RTL (frozen at 1fb83ff), the bench's runs,
coverage and mutants in CI, the four-state reset check, the constraints of both modes with
their crossing entries, scan swap and stitching with the shift simulation, placement with
its floorplan, chain and early checks, the clock tree's insertion delay, and a routed GDS
with a complete `signoff` run (route-4) in which structure, equiv, gatesim, lvs, routing,
power, ir, grid, crossings, electrical and the constraint checks pass.

Open, each in `signoff/pending`: setup (5.7 ps on 2 endpoints) and hold (3.7 ps on one scan
link at FF), three via spacing faults that the router does not see (drc), 23 output registers
over the 50 ps port skew limit (clocks), the clock tree's skew, the rtl check's fault, the
placed cell count and the locked planned size. The ECO stage's incremental route stops on DRT-1231 at scan pins next
to new cells on this design (runs route-3, route-4), so the stage routes the whole block again,
which moves the parasitics that its repair saw. A second round was not run.

`make signoff` has run in this form: from an empty `build/`, `make final FLOW_VARIANT=tree
NUM_CORES=12` built run route-3 in 72 minutes. Route-4 reused that placement, and its `make
signoff` ran the ECO stage and the `signoff` run, which found the ECO's port-net naming fault.
The fix (`flow/eco_port_names.tcl`) was then run on the ECO's routed database through the
flow's run target, and the fill, final report and GDS, the `signoff` run and the own scripts
were run by hand on it, each as `make signoff` runs it. `make signoff` with the fixed ECO stage
has not run end to end. The hand-off views were written from route-4's final database with
`scripts/handoff_views.tcl`, as `make views` does, one session for each of SS, TT and FF.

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
| `make signoff` | `make eco`, then the complete `signoff` run of the variant `NAME_eco` and the own scripts: scan shift, four-state reset, insertion delay and skew at SS, TT and FF, cell count and SLVT share, floorplan and chain checks, the register-cone proof; `SIGNOFF_FLAGS=--record` records the figures. The runs of record used `FLOW_VARIANT=depth NUM_CORES=12` |
| `make eco` | ECO round on the routed database (`flow/eco_extract.tcl`, `flow/eco.tcl`): port buffers, slew, setup and hold repair on extracted parasitics and a detailed route, as the variant `NAME_eco` with its own fill, final report and GDS |
| `make register-cones` | Proof of the four `u_setup` delta vectors' next states against the RTL on the synthesized netlist, with merged registers tied (about 20 minutes); `make register-cones-bad` must fail on a changed copy |
| `make clock-insertion` | Insertion delay and skew over every flop, clock gate and bank clock pin, one corner a session |
| `make views` | Hand-off views of the ECO variant: abstract LEF, a Liberty model and parasitics for SS, TT and FF (one corner a session), netlist, SDC and GDS in `build/views` |
| `make model` | The Murphi models of link ordering and the reorder buffer |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make xcheck` | Four-state Icarus run: no control output unknown after reset |

The feed points of the chip's grid in `signoff/pmx.toml` are written from the routed
database by `scripts/power_sources.tcl`.
