# Claystone-PMX

`pmx` is the polygon-mode expander of a GPU raster engine. It takes screen-space
vertices and faces, decides facing and culling, picks fill, line or point mode for each
face, computes the polygon-offset depth bias, and sends triangles, wide-line quads and
point-sprite quads to the rasterizer in API order over a credited link. It is one hardened
partition on ASAP7 at 1.0 GHz with four `fakeram7_64x256` banks, placed twelve times on
the chip.

![routed layout](runs/route-9.png)

Run route-9's routed block after its threshold-voltage round, 238 x 150 um, colored by unit:
setup blue, lane 0 bluish green, lane 1 sky blue, vertex and face links orange, vertex
register file vermilion, reorder buffer yellow, dispatch reddish purple, configuration grey,
hold buffers wine, clock tree black, other buffers indigo, banks light grey.

**Status: not signed off.** The last complete sign-off is run route-8's (RTL of commit
1fb83ff, flow of commit 7418f68): SIGNOFF OPEN, 27 checks passed and only rtl was open, a
fault of the check on registers that synthesis had merged. The RTL change of commit 67bd553
removes the merged bank, and the rtl check passes on its netlist. Run route-9 took that RTL
through the main flow and the first three ECO stages. On its last database setup and hold
pass in `signoff`, while one net's capacitance and the clock-pin slew of one gate clone's
24 flops at TT fail (`runs/route-9.rst`). The remaining stages and the sign-off have not run
on this RTL, so most figures below are still route-8's.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 1.0 ns, WNS >= 0 | +6.5 ps (`signoff` slack) | run route-8, commit 7418f68 |
| Hold at SS, TT, FF | WNS >= 0 | +6.0 ps at FF, +15.6 at TT, +23.1 at SS, both modes (`signoff` slack) | run route-8 |
| Configuration clock | 5.0 ns | met (`signoff` slack) | run route-8 |
| Scan shift | 10 ns, eight chains | both modes pass at every corner (`signoff`); eight chains flushed in simulation on the final netlist | run route-8, `scripts/scan_shift.py` |
| Clock insertion, skew | 350 ps, 80 ps | 305.2 and 75.5 ps at SS, 243.0 and 65.3 at TT, 210.5 and 63.4 at FF | run route-8, `scripts/clock_insertion.tcl` |
| Clock-pin slew, port skew | 60 ps at TT, 50 ps | 49.7 ps, 31.8 ps (`signoff` clocks) | run route-8 |
| Slew, capacitance | Liberty limits | met at every corner in both modes (`signoff` electrical) | run route-8 |
| Throughput | 500 faces, 1,500 primitives per 1,000 cycles | 500 faces in each mode, 1,500 line and point primitives | bench `test=rates`, RTL 67bd553 |
| First-primitive latency | <= 28 cycles | 24 | bench `test=rates`, RTL 67bd553 |
| Size | about 50,000 placed cells, corrected to about 86,000 (at most 94,600) | 86,071 on route-8; 87,323 on route-9 after its threshold-voltage round | runs route-8, route-9, `scripts/check_cells.tcl` |
| SLVT share | <= 32% | 18.6% on route-8, 16.8% on route-9 after its threshold-voltage round | runs route-8, route-9, `scripts/check_cells.tcl` |
| Starting utilization, outline | 48%, 1.6:1 | 48.5%, 1.603 | run place-3 |
| Die area | <= 36,000 um2 | 35,767.1 um2 | run route-8 |
| Routing, drc, lvs | clean | pass (`signoff` routing, drc, lvs) | run route-8 |
| Netlist against RTL | equal | equiv passes on route-8; rtl passes on route-9's floorplan netlist (RTL 67bd553), not yet on a final netlist | runs route-8, route-9 |
| Static IR drop | <= 3% | 2.41% (`signoff` ir) | run route-8 |
| Power at 1.0 GHz | no target | 41.1 mW on the workload (`signoff` power, TT) | run route-8 |
| Coverage, lines and branches | >= 90% | 99.6%, 99.2% | `signoff` coverage, RTL 67bd553 |
| Mutants | 85% of 30, 70% of 20 | 100%, 100% | `signoff` mutants, RTL 67bd553 |

## Closed and open

Closed: the specification, interface document and integration notes (`doc/`), the
reference model and its cases, the protocol models, the RTL with its bench, coverage and
mutants in CI, the four-state reset check, the constraints of both modes, scan, the
floorplan, placement, clock tree and routing scripts with the ECO stages, the hand-off
views with their read-back check, and route-8's complete sign-off.

Open: a complete `make signoff` on the RTL of commit 67bd553, which route-9 began. Its
threshold-voltage round's database misses one net's capacitance limit, which the fixing
round now repairs with a margin, and the 60 ps clock-pin slew at TT on the flops of one
clock gate clone. `signoff/pending` lists no item. The history and known faults of the ECO
stages are kept in `runs/eco-rounds.rst`, and each run's record in `runs/`.

## Tools

The project needs the `signoff` command, which is its sign-off: only a `SIGNOFF PASS`
from it is signed off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3 and, for `make model`,
Rumur (Debian package `rumur`).

## Use

Run every flow target of one variant with the same settings. The runs of record use
`FLOW_VARIANT=depth NUM_CORES=12`, since the stage keys include the command line.

| Command | Does |
|---|---|
| `make ci` | The test command: `signoff` lock, design, bench, mutant and coverage checks, the four-state check, the flow through placement with its checks, and the early check |
| `make place` | Synthesis, scan swap, floorplan, grid, placement and scan stitching in `build/flow` |
| `make final` | Clock tree, routing, fill, final report and GDS |
| `make signoff` | The ECO stages on the routed database (`make eco-skew`), then the complete `signoff` run of the last stage and the own scripts: scan shift, four-state reset, insertion delay and skew at SS, TT and FF, cell count and SLVT share, floorplan and chain checks; `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv` |
| `make views` | Hand-off views of the last stage in `build/views`: GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, the netlist, the SDC of each mode and the insertion-delay report of each corner |
| `make views-check` | Reads the views back against the routed database; `make views-check-bad` must fail on a model with one arc moved |
| `make clock-insertion` | Insertion delay and skew over every flop, clock gate and bank clock pin, one corner a session |
| `make model` | The Murphi models of link ordering and the reorder buffer |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make xcheck` | Four-state Icarus run: no control output unknown after reset |

The ECO stages (`make eco`, `eco-close`, `eco-vt`, `eco-fix`, `eco-fixvt`, `eco-slew`,
`eco-skew-buffer`, `eco-skew`) each write a flow variant of their own and are described in
`runs/eco-rounds.rst`. The feed points of the chip's grid in `signoff/pmx.toml` are written
from the routed database by `scripts/power_sources.tcl`, and the specification's size
table by `scripts/size_table.py`.
