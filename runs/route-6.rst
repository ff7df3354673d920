route-6: fixing ECO round and a second threshold-voltage round on route-5's database
===================================================================================

Route-5's database (variant ``depth_vt``) taken through two more scripted stages, each on twelve
threads: the fixing round ``flow/eco_fix.tcl`` (``make eco-fix``, variant ``depth_fix``) and the
threshold-voltage round ``flow/eco_vt.tcl`` run again on its result (``make eco-fixvt``, variant
``depth_fixvt``), then ``make signoff FLOW_VARIANT=depth NUM_CORES=12 SIGNOFF_FLAGS=--record``,
which judges ``depth_fixvt``. RTL 1fb83ff; the fixing round of commit c4f5eb2, the second
threshold-voltage round's make target of this record's commit. Earlier stages were
not rerun: their stamps matched.

.. image:: route-6.png

Fixing round
------------

Inputs: route-5's routed database, the extraction of its wires (the same as the threshold-voltage
round's, which changes no wire), and the markers of ``signoff run signoff/pmx.toml -D
variant=depth_vt --only drc`` (its own make target): the two V1.S.2 markers of route-5.

Slew: on the routed wires' parasitics the stage's timer reads the same 54 pins over 320 ps as
``signoff`` (worst ``_108804_/A``, 355.9 ps, in both). Seven nets have a pin over 280 ps:
``net9476`` (driver ``place9477``, BUFx10, 48 loads), ``net11199`` (``place11200``, BUFx6f, 76
loads), ``u_lane0.half_x[10]``, ``_002567_``, ``port_net_eco_6_core``, ``u_rob.first_data[194]``
and ``u_rob.second_data[239]``. With every other net held dont_touch, ``repair_design`` to
240 ps inserted 7 buffers and resized 4 drivers. New nets had no parasitics in that session
(EST-0027), hence the margin.

V1.S.2: both markers lie on an ``ICGx8DC_ASAP7_75t_SL`` clock gate, between a router via on the
gate's CLK pin at relative (0.279, 0.189) and (2.313, 0.189) and the cell's own CLK vias at
(0.257, 0.153) and (2.341, 0.153), 18 to 21 nm apart corner to corner against 23. A survey of
every ICG clock pin accessed by V1 in the block (12) found these two at the track phase that
faults; the others sit at the phase one site away (0.261, 2.331) or far from a cell via. The stage
moved ``u_lane0.g_third.g_entry[5].u_third_gate.u_icg`` one site west, displacing
``hold20280``, and ``u_lane0.g_entry[0].u_operands_gate.u_icg`` one site west into a free site.

Timing repair with 10 ps margins: one cell changed threshold voltage for setup; 29 hold buffers on
24 endpoints. The stage's timer then read +11.8 ps of setup and +10.0 ps of hold on the old
parasitics.

Routes tried, each judged from its log:

.. list-table::
   :header-rows: 1

   * - Route
     - Result
   * - incremental detailed route of the changed nets
     - stopped on ``DRT-1231`` at ``u_lane0.g_entry[0].first[16]/SE``, a pin of the scan-enable
       net ``net11356``, which no change touched (the pin of route-4's first ECO round too)
   * - the same, restarted after the wires of that cell's five nets were destroyed
     - stopped on ``DRT-1231`` at ``u_lane0.g_entry[5].second[47]/SE``, with 243 violations at
       70% of the first iteration
   * - ``pin_access`` over the whole block, then the incremental route
     - stopped on ``DRT-1231`` at ``u_lane0.g_entry[0].first[16]/SE`` again
   * - every signal wire destroyed, ``pin_access``, a new global route (no overflow), a whole-block
       detailed route (the script as committed)
     - 21,866, 3,810, 2,937, 144, 4 and 0 violations; 28.8 minutes at a peak of 34.1 GB;
       639.1 mm of wire, 841,789 vias

After the route the stage's timer read -10.5 ps of setup (TNS -17.9 ps) and +4.4 ps of hold on the
new extraction: the whole-block route moved setup by 22 ps from the repair, twice the move of
route-4 and route-5. Three pins read over 320 ps of slew, none of them on a repaired net:
``u_lane0.stage2_half_x[11]/D`` (344.0 ps) and ``_114375_/Y`` (337.8 ps), the AO21x1 driver of
that net, and ``_115597_/A`` (322.3 ps).

Second threshold-voltage round
------------------------------

``flow/eco_vt.tcl`` on the fixing round's database: 16 cells took their SLVT twins in one pass,
and setup read +9.5 ps, hold +4.4 ps on the same wires.

signoff
-------

``signoff run signoff/pmx.toml -D variant=depth_fixvt --out build/signoff/depth_fixvt -j 12
--record`` (from ``make signoff``)::

    OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 3 pins over; worst u_lane0.stage2_half_x[11]$_DFF_P_/D 0.344 ns
             (at most 0.32), _114375_/Y 0.3378 ns (the same in shift; TT and FF pass)
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      5 of 5 items passed
    OPEN  rtl          5 of 6 items passed
        fail registers: 100 of 11446 registers' next states differ from the RTL (tool: row)
    SIGNOFF OPEN pmx (not signed off): 26 passed; open: rtl, electrical;
        not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +9.5 ps at SS; hold +4.4 ps at FF, +16.4 at TT, +36.8 at SS (both modes); port
skew 41.3 ps; clock-pin slew 49.7 ps; power 41.2 mW; static drop 2.41% (16.9 mV); 639.1 mm of wire,
841,789 vias, no router violation; 86,072 placed cells (``signoff`` count). The drc deck read the
same 77 of 384 windows as before, and a drc run on the fixing round's GDS alone
(``build/signoff/depth_fix-drc``) gave the same. The V1.S.2 pending row was removed before the
recorded run. Two further draws of the drc windows on ``depth_fixvt`` (``signoff run signoff/pmx.toml -D
variant=depth_fixvt --only drc --seed 2`` and ``--seed 3``, 77 windows each) also passed; the
command does not report which windows a draw takes, so how far the three draws overlap, and how
many of the 384 windows were read in all (at most 231), is not known.

Own scripts
-----------

``make signoff`` ran the ``signoff`` command in full and then stopped in its own scripts: a
``make views NUM_CORES=3`` started beside it computed other stage keys, removed the floorplan and
placement stamps of the ``depth`` variant and began to rebuild the flow, and the scan-shift target
of ``make signoff`` then did the same at twelve threads. Both were stopped. The own scripts were
then run by the commands of their make targets on ``depth_fixvt``'s files (the register-cone proof
had finished inside ``make signoff``); the floorplan and placement stages were run again at twelve
threads to bring the stamps back (see the end of this record).

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/clock_insertion.tcl``
     - 305.9 and 119.1 ps at SS, 243.5 and 97.3 at TT, 211.0 and 87.0 at FF: skew over
       80 ps (route-5: 300.2 and 114.3 at SS); over the flops alone 187.2 to 305.9 ps at SS
   * - ``scripts/scan_shift.py``
     - PASS, 8 chains, 11,150 flops, 3,228 cycles
   * - ``scripts/check_cells.tcl``
     - 86,070 placed cells, outside 40,000 to 60,000; SLVT 18.6%
   * - ``scripts/check_floorplan.tcl``
     - clean (8 chains, 1,581 to 1,582 flops on ``clk`` chains and 78 on
       ``clk_cfg``)
   * - ``make xcheck``, ``make xcheck-bad`` (``vvp`` of the built bench)
     - PASS, and the bad case fails as it must
   * - ``scripts/register_cones.py``
     - CONES PASS on the synthesized netlist

The floorplan and placement stages of ``depth``, run again with ``make place FLOW_VARIANT=depth
NUM_CORES=12``, gave a ``3_place.odb`` and ``3_place.sdc`` byte for byte equal to the originals
(md5), and the synthesized netlist of the stopped runs equalled ``depth_fixvt``'s copy; the later
stamps were then touched in order, and ``make -n`` plans no rebuild of the chain. ``make views
FLOW_VARIANT=depth NUM_CORES=12`` then wrote the hand-off views of ``depth_fixvt`` (VIEWS PASS
at SS, TT and FF, one corner a session).

Next: the three slew pins (the AO21x1 ``_114375_`` and the input of ``_115597_``) need a repair
that survives the route; the whole-block route moves timing and slew each time, and an
incremental route on these databases stops on DRT-1231 at scan-enable pins, which is the first
thing to understand. The tree's skew is over 80 ps among the flops alone.
