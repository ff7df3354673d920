route-10: the chain from an empty build folder, stopped in the closing round
===========================================================================

Commit f6e48fa (clock gates of at most 18 flops within 40 um, against route-9's clock-pin
slew miss at TT) ran ``make signoff FLOW_VARIANT=depth NUM_CORES=12 SIGNOFF_FLAGS=--record``
from an empty ``build/`` at 07:26 (UTC). It was meant as the run of record of the chain. It
stopped at 09:39 in the closing round, so no sign-off ran and ``runs/signoff.csv`` holds no
figure from it.

.. image:: route-10.png

The picture is the first ECO round's database (``depth_eco``), the last one written, colored
by unit from the size table's attribution: setup blue, lane 0 bluish green, lane 1 sky blue,
vertex and face links orange, register file vermilion, reorder buffer yellow, dispatch reddish
purple, configuration grey, hold buffers wine, clock tree black, other buffers indigo, banks
light grey.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Done
     - Minutes
     - Setup, hold (ps, ECO timer, both corners)
   * - synthesis
     - 07:28:23
     - 2
     -
   * - floorplan and scan swap
     - 07:30:34
     - 2
     -
   * - placement and scan stitching
     - 07:42:38
     - 12
     -
   * - clock tree and repair (702 clock gates of at most 18 flops)
     - 07:49:22
     - 7
     -
   * - global and detailed route
     - 08:28:40
     - 39
     - -31.7, -30.9
   * - first ECO (incremental route stopped on DRT-1231, whole block routed from a new global
       route, 0 violations)
     - 09:29:59
     - 61
     - -22.1, +3.9
   * - closing round: drc run on the first round's GDS (pass, 0 markers), then repair
     - stopped 09:39
     -
     -

The clock-tree stage's gate step gave 702 gates (520 in route-9) for the smaller groups. The
first ECO round buffered ten scan ports, repaired 47 slew and 2 capacitance misses, 11 setup
and 120 hold endpoints (153 hold buffers), and its incremental detailed route stopped on
``DRT-1231`` at ``u_lane0.stage1_second_sum[12]$_DFF_P_/D``; the fallback destroyed the wires
of all 87,814 nets and routed the block again from a new global route, which ended with no
violation, at -22.1 ps of setup. The closing round's setup repair had reached +1.5 ps (its
margin is 10 ps) when it stopped.

Stop
----

The closing round's setup repair met RSZ-0074 on net ``_018494_`` (driver ``_072056_``):

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_072056_/Y' and net '_018494_' at grid (26505, 36765): found route to 1 pins, expected 2
   [WARNING FLW-0942] setup: no global route to every pin of _018494_; the net and its driver are held
   ...
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_072056_/Y' and net '_018494_' at grid (26505, 36765): found route to 1 pins, expected 2
   Error: eco_close.tcl, 203 RSZ-0074

``eco_repair`` (``flow/eco_lib.tcl``) holds a net without a global route to every pin and
its driver with a dont_touch and repairs again. Here the resizer met the same net again
after the hold, so the round stopped, as the procedure does when a held net comes back. The
net's global route comes from the first round's whole-block route. This fault of the chain is
open: holding a net does not keep the resizer from building its tree.

The chain was not started again. With two more whole-block routes to come (closing and
fixing rounds) and the skew rounds' buffer step, the rest of the chain takes about three and a
half hours. The folded flow (``PMX_FLOW=one``), which routes the block once and whose ECO
stages change no wire, was started from an empty ``build/`` in its place (run one-3). Route-10's
build folder is kept outside ``build/``.
