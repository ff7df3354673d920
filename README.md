# Claystone-PMX

`pmx` is the polygon-mode expander of a GPU raster engine. It takes screen-space
vertices and faces, decides facing and culling, picks fill, line or point mode for each
face, computes the polygon-offset depth bias, and sends triangles, wide-line quads and
point-sprite quads to the rasterizer in API order over a credited link. It is one hardened
partition on ASAP7 at 1.0 GHz with four `fakeram7_64x256` banks, placed twelve times on
the chip.

![routed layout](runs/one-3.png)

Run one-3's routed block, 238.7 x 150.7 um, colored by unit: setup blue, lane 0 bluish
green, lane 1 sky blue, vertex and face links orange, vertex register file vermilion,
reorder buffer yellow, dispatch reddish purple, configuration grey, hold buffers wine, clock
tree black, other buffers indigo, banks light grey.

**Status: not signed off.** Run one-3, `make signoff PMX_FLOW=one` from an empty `build/`
(RTL 67bd553, flow of commit 03631f5), gave SIGNOFF FAIL: 27 checks pass, and drc fails on
four V1.S.2 markers, each at a clock gate's pin next to a neighbor's (`runs/one-3.rst`). Every
own script passes on it. The figures below are one-3's unless the source says otherwise.
Run one-4, the same command with padded clock gates (commit 787b642), gave SIGNOFF FAIL on
two V1.S.2 markers inside clock gates and on two hold endpoints at FF by 0.2 ps
(`runs/one-4.rst`).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 1.0 ns, WNS >= 0 | +25.9 ps (`signoff` slack) | run one-3, commit 03631f5 |
| Hold at SS, TT, FF | WNS >= 0 | +5.6 ps at FF, +14.7 at TT, +18.3 at SS, both modes (`signoff` slack) | run one-3 |
| Configuration clock | 5.0 ns | met (`signoff` slack) | run one-3 |
| Scan shift | 10 ns, eight chains | both modes pass at every corner (`signoff`); eight chains flushed in simulation on the final netlist | run one-3, `scripts/scan_shift.py` |
| Clock insertion, skew | 350 ps, 80 ps | 296.5 and 73.4 ps at SS, 231.7 and 60.1 at TT, 197.3 and 55.1 at FF | run one-3, `scripts/clock_insertion.tcl` |
| Clock-pin slew, port skew | 60 ps at TT, 50 ps | 48.6 ps, 32.7 ps (`signoff` clocks) | run one-3 |
| Slew, capacitance | Liberty limits | met at every corner in both modes (`signoff` electrical) | run one-3 |
| Throughput | 500 faces, 1,500 primitives per 1,000 cycles | 500 faces in each mode, 1,500 line and point primitives | `signoff` bench `test=rates`, run one-3 |
| First-primitive latency | <= 28 cycles | 24 | `signoff` bench, run one-3 |
| Size | about 50,000 placed cells, corrected to about 86,000 (at most 94,600) | 87,653 | run one-3, `scripts/check_cells.tcl` |
| SLVT share | <= 32% | 17.0% | run one-3, `scripts/check_cells.tcl` |
| Starting utilization, outline | 48%, 1.6:1 | 48.1%, 1.603 | run one-3, `scripts/check_floorplan.tcl` |
| Die area | <= 36,000 um2 | 35,965.1 um2 | run one-3 |
| Routing, lvs | clean | pass (`signoff` routing, lvs) | run one-3 |
| drc | clean | **fails**: 4 V1.S.2 markers in 77 of 384 windows | run one-3 |
| Netlist against RTL | equal | equiv and rtl pass (10,985 of 11,453 registers proved, 0 differences in 64 random runs) | run one-3 |
| Static IR drop | <= 3% | 1.60% VDD, 0.67% VSS (`signoff` ir) | run one-3 |
| Power at 1.0 GHz | no target | 42.8 mW on the workload (`signoff` power, TT) | run one-3 |
| Coverage, lines and branches | >= 90% | 99.6%, 99.2% | `signoff` coverage, run one-3 |
| Mutants | 85% of 30, 70% of 20 | 100%, 100% | `signoff` mutants, run one-3 |

## Closed and open

Closed: the specification, interface document and integration notes (`doc/`), the
reference model and its cases, the protocol models, the RTL with its bench, coverage and
mutants in CI, the four-state reset check, the constraints of both modes, scan, the
floorplan, placement, clock tree and routing scripts, and the hand-off views with their
read-back check (`VIEWS PASS` on one-3's database).

Open:
- The one flow (`PMX_FLOW=one`: repairs at the clock tree and at global route with margins,
  the tree balanced at its leaves, two ECO stages that change no wire) passes every check of
  one-3 but drc, and has not replaced the chain yet.
- drc: the padding of one-4 removed the markers between a gate and its side neighbor; two
  remain inside gates, where a router via on a `CLK` stub stands too close to the cell's own
  V1. Hold at FF misses by 0.2 ps on two flop-to-flop paths. Both fixes are in the next run.
- The chain (`PMX_FLOW=chain`, the default until the one flow signs off) stopped in run
  route-10 in its closing round: the resizer met a held net without a full global route
  again (RSZ-0074). It stays buildable but unfixed; its history is in `runs/eco-rounds.rst`.
- The integration notes give one-3's figures, of a database that is not signed off; three
  figures there are still route-8's and say so.
- Release 1.0 is not made. `signoff/pending` lists no item.

## Tools

The project needs the `signoff` command, which is its sign-off: only a `SIGNOFF PASS`
from it is signed off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3 and, for `make model`,
Rumur (Debian package `rumur`).

## Use

Run every flow target of one variant with the same settings, since the stage keys include
the command line. Run one-5 used `FLOW_VARIANT=one NUM_CORES=12` (with the flow switch
`PMX_FLOW=one` of its commit); without `FLOW_VARIANT` the variant is `base`, whose last stage
`base_trim` is what a plain `signoff run signoff/pmx.toml` judges.

| Command | Does |
|---|---|
| `make ci` | The test command: `signoff` lock, design, bench, mutant and coverage checks, the four-state check, the flow through placement with its checks, and the early check |
| `make place` | Synthesis, scan swap, floorplan, grid, placement and scan stitching in `build/flow` |
| `make final` | Clock tree, routing, fill, final report and GDS |
| `make signoff` | The two ECO stages on the routed database (`make eco-timing`, `make eco-trim`), then the complete `signoff` run of the last stage and the own scripts: scan shift, four-state reset, insertion delay and skew at SS, TT and FF, cell count and SLVT share, floorplan and chain checks; `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv` |
| `make views` | Hand-off views of the last stage in `build/views`: GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, the netlist, the SDC of each mode and the insertion-delay report of each corner |
| `make views-check` | Reads the views back against the routed database; `make views-check-bad` must fail on a model with one arc moved |
| `make clock-insertion` | Insertion delay and skew over every flop, clock gate and bank clock pin, one corner a session |
| `make model` | The Murphi models of link ordering and the reorder buffer |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make xcheck` | Four-state Icarus run: no control output unknown after reset |

The timing stage (`make eco-timing`) swaps threshold-voltage twins for setup, slew and hold,
and the clock trim (`make eco-trim`) slows early leaves of the clock tree; neither changes a
wire, and each writes a flow variant of its own. The ECO chain that came before them is
described in `runs/eco-rounds.rst`. `scripts/view_figures.py build/views` prints the port and clock-pin
figures of the Liberty models. The feed points of the chip's grid in `signoff/pmx.toml` are written
from the routed database by `scripts/power_sources.tcl`, and the specification's size
table by `scripts/size_table.py`.
