# Claystone-PMX

`pmx` is the polygon-mode expander of a GPU raster engine: it takes screen-space
vertices and faces, decides facing and culling, picks fill, line or point mode for
each face, computes the polygon-offset depth bias, and sends triangles, wide-line
quads and point-sprite quads to the rasterizer in API order over a credited link. It
is one hardened partition on ASAP7 at 1.0 GHz with four `fakeram7_64x256` banks,
instantiated twelve times on the chip.

![placement](runs/place-1.png)

**Status: not signed off.** The RTL is complete at full size and passes its bench;
the design is placed, but placed timing misses by 256 ps at SS and nothing is routed
yet.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock at SS, setup | 1.0 ns, WNS >= 0 | WNS -255.6 ps after placement (estimated parasitics) | run place-1, commit a93ccce |
| Hold at FF | WNS >= 0 | -0.7 ps after placement, before the clock tree | run place-1 |
| Configuration clock | 5.0 ns | met after placement (worst slack 2.8 ns on `cfg_rdata`) | run place-1 |
| Scan shift | 10 ns | not measured | |
| Clock insertion, skew | 350 ps, 80 ps | not measured (no clock tree yet) | |
| Faces per 1,000 cycles, fill, line, point, list | >= 500 | 500, 500, 500, 500 | bench `test=rates` |
| Primitives per 1,000 cycles, line, point | >= 1,500 | 1,500, 1,500 | bench `test=rates` |
| First-primitive latency | <= 28 cycles | 18 | bench `test=rates` |
| Placed cells | about 50,000 | 76,158 at `VRF_ENTRIES` = 16 | run place-1 |
| SLVT share | <= 32% | 12.2% | run place-1 |
| Starting utilization | 48% | 48.3% after the scan swap | run place-1 |
| Outline | 1.6:1 | core 229.4 x 143.1 um (1.603) | run place-1 |
| Static IR drop | <= 3% | not measured | |

## Closed and open

Closed: the specification (`doc/`), the bit-exact reference model and its cases, the
two protocol models (`make model`), the full RTL, the bench's nine runs on the RTL,
the constraints of both modes, and the flow through placement with the floorplan and
scan targets held by `scripts/check_floorplan.tcl`.

Open, each listed in `signoff/pending`: placed timing, the placed cell count, and
everything from the clock tree on (routing, GDS, a whole `signoff` run, coverage,
mutants, gate-level runs, scan chains). The locked planned size of 100,000 cells
differs from the specification's estimate of about 50,000 and is listed there too.

## Tools

The project needs the `signoff` command, which is its sign-off: only a `SIGNOFF PASS`
from it is signed off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3 and, for
`make model`, Rumur (Debian package `rumur`).

## Use

| Command | Does |
|---|---|
| `make ci` | The test command: `signoff` lock, design and bench checks, the flow through placement, the early check and the floorplan check |
| `make place` | Synthesis, scan swap, floorplan, grid and placement in `build/flow` |
| `make model` | The Murphi models of link ordering and the reorder buffer |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make xcheck` | Four-state Icarus run: no control output unknown after reset |
