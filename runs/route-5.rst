route-5: closing ECO round and threshold-voltage round on route-4's database
============================================================================

Route-4's database after its ECO stage (variant ``depth_eco``) taken through two more scripted
stages, each on twelve threads: the closing round ``flow/eco_close.tcl`` (``make eco-close``,
variant ``depth_close``, flow commit be01508) and the threshold-voltage round
``flow/eco_vt.tcl`` (``make eco-vt``, variant ``depth_vt``, commit 08b6b24), then ``make signoff
FLOW_VARIANT=depth NUM_CORES=12 SIGNOFF_FLAGS=--record``, which judges ``depth_vt``. RTL 1fb83ff.
The stage stamps of ``depth_eco`` and ``depth_close`` were set by hand to the current keys, since
their results were made by these scripts run through the flow's run target one by one.

.. image:: route-5.png

Closing round
-------------

Inputs: route-4's routed database, the extraction of its wires, and the markers of a ``signoff
run signoff/pmx.toml -D variant=depth_eco --only drc`` (three V1.S.2 markers, each on a V1 of a
clock leaf net: ``clknet_leaf_165_clk``, ``clknet_leaf_174_clk``, ``clknet_leaf_186_clk``).

The 940 port registers of ``clk`` that the stage traces from the data ports had a mean clock
arrival of 258.8 ps at the slow corner in the flow's timer; the 23 output registers behind
``u_rob.u_first_gate.u_icg_clone_8`` arrived 61 ps after it. That gate hung on the leaf buffer
``clkbuf_depth_4411661`` (fanout 6, 47.6 fF, 49.8 ps of slew), and the stage moved its clock pin
to the buffer's input net ``clknet_6_45__leaf_clk``.

Repair with 10 ps margins: four cells resized and three pin swaps for setup, 15 hold buffers
(the last hold endpoint, ``u_rob.first_primitive[210]/SI``, stopped at 5.0 ps). On this database
the global router's routes of some nets do not reach all their pins, and the resizer stopped with
``RSZ-0074`` on ``_003755_``; the stage holds such a net and its driver and repairs again.

Three routes were tried on it, each judged from its log:

.. list-table::
   :header-rows: 1

   * - Route
     - Result
   * - incremental detailed route, 5 ps margins
     - stopped in iteration 0 on ``DRT-1231`` at ``u_rob.first_primitive[37]/SE``; after the
       wires of 157 nets within 2 um were destroyed, the route ended with 146 violations that 60
       iterations did not remove (20 on ``clknet_6_45__leaf_clk``, the rest shorts and spacing
       on tree and signal nets)
   * - whole-block detailed route on the incremental global router's guides, 10 ps margins
     - 23,013, 4,258, 3,243, 369, 252 and then 245 violations in every later iteration
   * - every signal wire destroyed, a new global route with pin access (782.6 mm, no overflow),
       then a whole-block detailed route (the script as committed)
     - 22,181, 3,052, 98, 12, 6, 6 and 0 violations; 32 minutes at a peak of 33.7 GB;
       638.6 mm of wire, 841,335 vias

After the third route the stage's own timing on the new extraction was -2.6 ps of setup on one
endpoint and +1.1 ps of hold. The move of ten hold-repaired picoseconds to the whole-block route
is the same size as in route-4 (9.7 ps of setup, 8.7 of hold).

Threshold-voltage round
-----------------------

The cells of every path under a 3 ps setup margin took their SLVT twins, which keep outline,
pins and wires (the script checks both): 37 cells in three passes. The stage's timing on the
same wires: setup +5.0 ps, hold +1.1 ps.

signoff
-------

``signoff run signoff/pmx.toml -D variant=depth_vt --out build/signoff/depth_vt -j 12 --record``
(from ``make signoff``)::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 54 pins over; worst _108804_/A 0.3559 ns (at most 0.32), ...
        (39 pins at TT, 47 at FF, the same in shift)
    FAIL  slack        36 of 38 items passed
        fail pending/setup/func/SS: nothing fails under the pending row pmx:slack:setup/func/SS: remove the row
        fail pending/hold/*: nothing fails under the pending row pmx:slack:hold/*: remove the row
    FAIL  clocks       16 of 17 items passed
        fail pending/port_skew/*: nothing fails under the pending row pmx:clocks:port_skew/*: remove the row
    OPEN  drc          3 of 4 items passed
        fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances' at
             (21.17, 126.53), (24.04, 118.97) in pmx
        note: the deck ran on 77 of the die's 384 windows; --seed draws others
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
    OPEN  rtl          5 of 6 items passed
        fail registers: 100 of 11446 registers' next states differ from the RTL (tool: row)
    SIGNOFF FAIL pmx (not signed off): 23 passed; failed: slack, clocks, electrical; open: rtl, drc

Figures: setup +5.0 ps at SS (``u_setup.reciprocal_11[3]`` to ``slope_digit_12[0][28]``), hold
+1.1 ps at FF (``u_lane0.stage2_record[91]`` to ``write_data[91]``), +10.1 at TT, +13.4 at SS;
port skew 36.2 ps at SS, 31.4 at TT, 29.8 at FF (all 952 port registers within 50 ps); clock-pin
slew 47.1 ps at TT; power 41.2 mW; static drop 2.40% (16.8 mV, VSS); 638.6 mm of wire, 841,335
vias, no router violation; 86,036 placed cells (``signoff`` count). The run took 16 minutes.

Setup and hold are met at every corner in both modes, and the port registers are within the
50 ps skew limit, so their pending rows were removed. The whole-block route left 54 pins over
the 320 ps slew limit at SS, on the nets of four drivers (among them the placement buffers
``place9477``, BUFx10, and ``place11200``, BUFx6f); the closing round runs no ``repair_design``,
which stopped on ``RSZ-0074`` on this database. A trial of the threshold-voltage round that also
gave those drivers their SLVT twins lowered the worst slew from 355.9 to 354.1 ps only, and was
not kept. The two V1.S.2 faults at (21.17, 126.53) and (24.04, 118.97) came back at the same
places after the whole-block route; the third marker of route-4 is gone.

Own scripts (``make signoff``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/clock_insertion.tcl``
     - 300.2 and 114.3 ps at SS, 238.6 and 93.2 at TT, 206.5 and 83.1 at FF: skew over 80 ps
       (route-4: 320.4 and 134.7 at SS)
   * - ``scripts/scan_shift.py``
     - PASS, 8 chains, 11,150 flops, 3,228 cycles
   * - ``scripts/check_cells.tcl``
     - 86,034 placed cells, outside 40,000 to 60,000; SLVT 18.6%
   * - ``scripts/check_floorplan.tcl``
     - clean
   * - ``make xcheck``, ``make xcheck-bad``
     - PASS, and the bad case fails as it must
   * - ``scripts/register_cones.py``
     - CONES PASS on the synthesized netlist

``make signoff`` ended with status 1, from the ``signoff`` verdict, the clock skew and the cell
count.

With the pending list brought up to date (rows of setup, hold and port skew removed, a row for
the slew misses added), a second run on the same database (``signoff run signoff/pmx.toml -D
variant=depth_vt --out build/signoff/route-5 -j 8``, not recorded, 22 minutes) ends::

    SIGNOFF OPEN pmx (not signed off): 26 passed; open: rtl, drc, electrical;
        not applicable: frozen, antenna, rebuilt, levels, faults

Next: repair the four slew drivers with a local reroute, hold the two V1 places away from the
router (the clock leaf nets' vias there), and bring the tree's skew under 80 ps.
