# Claystone-PMX

`pmx` is the polygon-mode expander of a GPU raster engine. It takes screen-space
vertices and faces, decides facing and culling, picks fill, line or point mode for each
face, computes the polygon-offset depth bias, and sends triangles, wide-line quads and
point-sprite quads to the rasterizer in API order over a credited link. It is one hardened
partition on ASAP7 at 1.0 GHz with four `fakeram7_64x256` banks, placed twelve times on
the chip.

![routed layout](runs/one-5.png)

Run one-5's routed block, 238.7 x 150.7 um, colored by unit: setup blue, lane 0 bluish
green, lane 1 sky blue, vertex and face links orange, vertex register file vermilion,
reorder buffer yellow, dispatch reddish purple, configuration grey, hold buffers wine, clock
tree black, other buffers indigo, banks light grey.

**Status: signed off.** Run one-5, `make signoff PMX_FLOW=one FLOW_VARIANT=one NUM_CORES=12`
from an empty `build/` on commit 4a7bae7 (RTL 67bd553), gave SIGNOFF PASS with 28 checks
passing, and every own script passes on it (`runs/one-5.rst`). Commit 551792f then removed the
ECO chain and the flow switch, leaving the same flow as the only one. **Release 1.0** is
commit 551792f: `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release` from a fresh clone with an
empty `build/` gave SIGNOFF PASS with the release bars and every figure equal to one-5's (run
rel-1, `runs/rel-1.rst`, `doc/release_notes.rst`). The figures below are one-5's.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 1.0 ns, WNS >= 0 | +19.3 ps (`signoff` slack) | run one-5, commit 4a7bae7 |
| Hold at SS, TT, FF | WNS >= 0 | +4.3 ps at FF, +11.7 at TT, +14.8 at SS, both modes (`signoff` slack) | run one-5 |
| Configuration clock | 5.0 ns | met (`signoff` slack) | run one-5 |
| Scan shift | 10 ns, eight chains | both modes pass at every corner (`signoff`); eight chains flushed in simulation on the final netlist | run one-5, `scripts/scan_shift.py` |
| Clock insertion, skew | 350 ps, 80 ps | 295.2 and 74.3 ps at SS, 230.1 and 61.1 at TT, 196.0 and 56.1 at FF | run one-5, `scripts/clock_insertion.tcl` |
| Clock-pin slew, port skew | 60 ps at TT, 50 ps | 48.6 ps, 32.9 ps (`signoff` clocks) | run one-5 |
| Slew, capacitance | Liberty limits | met at every corner in both modes (`signoff` electrical) | run one-5 |
| Throughput | 500 faces, 1,500 primitives per 1,000 cycles | 500 faces in each mode, 1,500 line and point primitives | `signoff` bench `test=rates`, run one-5 |
| First-primitive latency | <= 28 cycles | 24 | `signoff` bench, run one-5 |
| Size | about 50,000 placed cells, corrected to about 86,000 (at most 94,600) | 87,643 | run one-5, `scripts/check_cells.tcl` |
| SLVT share | <= 32% | 17.0% | run one-5, `scripts/check_cells.tcl` |
| Starting utilization, outline | 48%, 1.6:1 | 48.1%, 1.603 | run one-3, `scripts/check_floorplan.tcl` (floorplan unchanged since) |
| Die area | <= 36,000 um2 | 35,965.1 um2 | run one-5 |
| Routing, lvs | clean | pass (`signoff` routing, lvs) | run one-5 |
| drc | clean | pass in 77 of 384 windows (`signoff` drc) | run one-5 |
| Netlist against RTL | equal | equiv and rtl pass (10,985 of 11,453 registers proved, 0 differences in 64 random runs) | run one-5 |
| Static IR drop | <= 3% | 1.60% VDD, 0.69% VSS (`signoff` ir) | run one-5 |
| Power at 1.0 GHz | no target | 42.8 mW on the workload (`signoff` power, TT) | run one-5 |
| Coverage, lines and branches | >= 90% | 99.6%, 99.2% | `signoff` coverage, run one-5 |
| Mutants | 85% of 30, 70% of 20 | 100%, 100% | `signoff` mutants, run one-5 |

## Closed and open

Closed: the specification, interface document, integration notes and release notes
(`doc/`), the reference model and its cases, the protocol models, the RTL with its bench,
coverage and mutants in CI, the four-state reset check, the constraints of both modes, scan,
the floorplan, placement, clock tree and routing scripts, the flow with its two ECO stages
that change no wire, the sign-off of run one-5, and the hand-off views with their read-back
check (`VIEWS PASS` on one-5's database). `signoff/pending` lists no item.

Open:
- The drc check reads 77 of the die's 384 windows a run. One-5's GDS passed at the default
  draw and at seeds 2 and 3 (`runs/one-5.rst`); which windows no draw read is not known.
- Hold at FF is met by 4.3 ps, 1.7 ps less than the last complete sign-off of the ECO chain
  (route-8, +6.0 ps, on the RTL before the rtl fix); setup and skew are better than there.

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
