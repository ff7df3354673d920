route-9: the chain on RTL 67bd553 with the ECO stages on one library, first attempt
====================================================================================

The RTL change of commit 67bd553 (the setup unit's half snap step as a wire) changes every
stage key, so every stage was built anew in the working build at twelve threads:
synthesis to ``make final`` from 02:02 (UTC), then ``make signoff FLOW_VARIANT=depth
NUM_CORES=12 SIGNOFF_FLAGS=--record`` with the stage scripts of commit 55187d6. The run did
not reach the sign-off. It is not the run of record, and ``runs/signoff.csv`` holds no
figure from it.

.. image:: route-9.png

The picture is the threshold-voltage round's database (``depth_vt``, the last one made),
colored by unit from the size table's attribution: setup blue, lane 0 bluish green, lane 1 sky blue,
vertex and face links orange, register file vermilion, reorder buffer yellow, dispatch
reddish purple, configuration grey, hold buffers wine, clock tree black, other buffers
indigo, banks light grey.

RTL check
---------

Before the flow, the rtl check ran alone on the floorplan netlist of the new RTL (a copy of
``2_floorplan.odb`` judged as a variant of its own):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 462 s
           note: not a full proof: 470 of 35881 compare points rest on 20000 random cycles
   registers: 10982 of 11452 registers' next states proved equal to the RTL
   random: 0 differences from the RTL in 64 random runs of 20000 cycles

The four ``u_setup`` delta vectors that failed in route-1 to route-8 are no longer reported,
so the pending row and ``scripts/register_cones.py`` were removed. The check has not yet run
on a final database of this RTL.

First ECO round stopped
-----------------------

The first attempt stopped in the first ECO round. The incremental detailed route stopped on
DRT-1231 at ``u_lane1.write_data[169]$_DFF_P_/D``, and the whole-block route on the
incremental global route's guides then stayed at 116 violations for its remaining iterations:

.. code-block:: text

   Metal Spacing       14 (M1)    22 (M2)    12 (M3)
   Short                           27 (M2)     4 (M3)
   Error: eco.tcl, 84 the whole-block route ended with 116 violations

The script of route-8 did not count the violations of that fallback route, and the new
library does. Route-5's closing round had stalled the same way at 245 violations. A new
global route with every pin's access points computed again converged in every closing and
fixing round, so commit e0f49c3 makes that the fallback of ``eco_detailed_route``. The chain
was started again at 04:37 and the final stage was kept, since its key did not change.

Second attempt
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Done
     - Minutes
     - Setup, hold (ps, ECO timer, both corners)
   * - synthesis
     - 02:04:30
     - 2
     -
   * - floorplan and scan swap
     - 02:07:10
     - 3
     -
   * - placement and scan stitching
     - 02:21:18
     - 14
     -
   * - clock tree and repair
     - 02:28:09
     - 7
     -
   * - routing, fill, report, GDS
     - 03:20:02
     - 52
     - -39.7, -26.9
   * - first ECO (new global route after DRT-1231)
     - 05:44:58
     - 67
     - -24.3, +1.7
   * - closing (drc run, repair, whole-block route)
     - 06:30:44
     - 46
     - +3.0, +2.8
   * - threshold voltage (no path under 3 ps, 0 cells swapped), fill, GDS
     - 06:37:55
     - 7
     - +3.0, +2.8

Route-8's chain read -15.9 ps of setup before the first ECO round, -5.7 after it and -2.6
after the closing round. Route-9's main flow ends 24 ps worse, and the first round's
whole-block route moved setup by 25 ps from its repair (+0.5 ps on the old wires, -24.3 ps
after the route). The closing round's repair with 10 ps margins held: +3.0 ps after its
whole-block route. The drc check of ``signoff`` found no marker on the GDS of the first round
or of the threshold-voltage round.

A partial sign-off of the threshold-voltage round's database (``signoff run ... -D
variant=depth_vt --only slack,clocks,electrical -j 2``) gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 447 s
   FAIL  electrical   7 of 13 items passed, 446 s
           fail capacitance/func/SS: 1 pins over; worst _123872_/Y 25.22 fF (at most 23.04)

   FAIL  clocks       14 of 16 items passed, 1003 s
           fail slew/func/TT: 67.629 ps (at most 60), u_lane1.g_entry[1].tag[11]$_DFF_P_/CLK; 9 of 11150 pins over
   figures: period_ns=1 setup_slack_ns=0.003008 hold_slack_ns=0.002787

Setup (+3.0 ps) and hold (+2.8 ps) pass at every corner in both modes, and port skew passes
(37.5 ps at SS against 50). The capacitance miss is one net, ``_013326_``. The clock-pin slew
miss is on the net of the clock gate clone ``u_lane1.g_entry[1].u_operands_gate.u_icg_clone_1``
(ICGx8DC, SLVT), which drives 24 flops on one net. The skew rounds, which did not run, change
only clock buffers and gates with early sinks, so this miss has to be fixed at the gate clones'
fanout in the clock-tree stage. Skew was not measured on this database.

The fixing round was stopped at 06:57, at the start of its route, so that the session ends
between stages. Its slew
selection already held the net over its capacitance limit (``_013326_``, one of three nets
with a pin over 280 ps), but it repaired to the Liberty limit with no margin. The round now
also selects every net over its capacitance limit and repairs with a 20% capacitance margin
(commit of this record). A dry run of the repair on the threshold-voltage database gave:

.. code-block:: text

   [INFO FLW-0993] 3 nets with a pin over 280 ps: _013326_, _006385_, net11294
   [INFO FLW-0998] 1 nets over their capacitance limit: _013326_
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   ECO timing after the repair, new nets estimated
   worst slack max 10.1
   worst slack min 10.0

Size on the threshold-voltage round's database: 87,323 placed cells, 16.8% SLVT
(``scripts/check_cells.tcl``, pass against the planned 86,000 and at most 94,600).

Not run
-------

The fixing, second threshold-voltage, slew and skew stages, the sign-off and the own scripts
did not run on this RTL. The next run is ``make signoff`` from the stamps left in the build,
then the run of record from an empty ``build/``.
