route-7: slew round on route-6's database
==========================================

Route-6's database (variant ``depth_fixvt``) taken through one more scripted stage, the slew round
``flow/eco_slew.tcl`` (``make eco-slew``, variant ``depth_slew``, twelve threads), then ``make
signoff FLOW_VARIANT=depth NUM_CORES=12 SIGNOFF_FLAGS=--record``, which now judges
``depth_slew``. RTL 1fb83ff; the slew round and the make targets of this record's commit. Earlier
stages were not rerun (see the end of this record for their stamps).

.. image:: route-7.png

Cause of route-6's slew misses
------------------------------

Read on route-6's routed wires (the fixing round's extraction, with which this timer gives the
same slew as ``signoff``), at a 300 ps level:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slew at SS (ps)
     - Net and driver
   * - ``u_lane0.stage2_half_x[11]/D``, ``_114375_/Y``
     - 344.0, 337.8
     - ``u_lane0.half_x[11]``, two pins, 20.9 fF of wire; driver ``_114375_``, AO21x1 RVT
   * - ``_115597_/A``, ``u_lane0.stage2_record[72]/SI``, ``stage2_record[178]/QN``
     - 322.3, 315.5, 315.5
     - ``_002644_``, three pins, 23.2 fF of wire; driver ``u_lane0.stage2_record[178]``,
       SDFHx1 LVT
   * - ``_115515_/A``, ``place10723/A``, ``_115516_/A``, ``_116193_/B``, ``_116194_/B``
     - 302.2 to 302.4
     - driver ``u_lane0.stage2_half_x[7]``, SDFHx1 LVT

Each net has an x1 driver and about 21 to 23 fF of wire: the drive, not the wire alone, sets the
slew. The SLVT twin of a master has the same outline and pins, so it changes no wire. A trial
in a scratch session that gave the first two drivers their twins left no pin over 300 ps but the
five of the third driver (at most 302.4 ps); hold through the changed drivers stayed at 84.7 and
30.7 ps at FF.

Slew round
----------

``flow/eco_slew.tcl``: the driver of every net with a pin over 300 ps at either corner takes its
SLVT twin, in passes until a pass swaps nothing; the round stops with an error where hold falls
below zero and below its level before the round. From its log
(``5_11_slew.log``)::

    ECO timing before the slew round
    worst slack max 9.5
    worst slack min 4.4
    [INFO FLW-0970] pass 0: 3 drivers swapped to SLVT
    [INFO FLW-0970] pass 1: 0 drivers swapped to SLVT
    swapped _114375_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_SL for u_lane0.stage2_half_x[11]$_DFF_P_/D
    swapped u_lane0.stage2_record[178]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL for _115597_/A
    swapped u_lane0.stage2_half_x[7]$_DFF_P_ SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL for _115515_/A
    ECO timing after the slew round, on the same wires
    worst slack max 9.5
    worst slack min 4.4
    [INFO FLW-0973] 0 pins over the 320 ps limit after the round:

The first version of the round found the driver by the database name of its cell, which keeps
the escapes of a bracketed register name, so it took both flops for missing cells and swapped
only ``_114375_``; the committed round maps the timer's cell to the database's. The
threshold-voltage round (``flow/eco_vt.tcl``) still finds cells that way, so it has never
swapped a register whose name has brackets; that round is left as it is, since a change would
run the fixing round's whole-block route again.

signoff
-------

``signoff run signoff/pmx.toml -D variant=depth_slew --out build/signoff/depth_slew -j 12
--record`` (from ``make signoff``)::

    PASS  electrical   13 of 13 items passed, 207 s
    PASS  slack        36 of 36 items passed, 210 s
    PASS  clocks       16 of 16 items passed, 494 s
    PASS  ir           2 of 2 items passed, 692 s
    PASS  routing      5 of 5 items passed, 699 s
    PASS  drc          3 of 3 items passed, 708 s
    OPEN  rtl          5 of 6 items passed, 886 s
        fail registers: 100 of 11446 registers' next states differ from the RTL (tool: row)
    SIGNOFF OPEN pmx (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

Figures: worst slew 296.3 ps at SS (``_115605_/A``), 274.2 at TT, 288.4 at FF, in both modes;
setup +9.5 ps at SS (``u_setup.seed_8[9]`` to ``u_setup.newton_error_9[7]``); hold +4.4 ps at
FF, +16.4 at TT, +36.8 at SS (both modes); port skew 41.3 ps; clock-pin slew 49.7 ps; power 41.2
mW; static drop 2.41% (16.9 mV, VSS); 639.1 mm of wire, no router violation; 86,070 placed cells
(``scripts/check_cells.tcl``). The drc deck read 77 of the die's 384 windows; the final DEF
differs from route-6's in the three swapped cells' masters only (a diff of the two files, wires
and fill included). Five more draws on ``depth_slew`` (``signoff run signoff/pmx.toml -D
variant=depth_slew --only drc --seed N`` for N = 2 to 6, 77 windows each, 350 to 390 s each)
passed too. The command does not say which windows a draw takes; a count from the bounding boxes
of the window files it writes failed, since shapes reach over the window edges, so how many of
the 384 windows the six draws read together is not known.

Every check of the command passes but rtl, whose fault is the tool row of ``signoff/pending``;
an ``--only rtl`` run on route-6's database earlier the same day (``build/signoff/rtl-retry4``)
gave the same 100 registers. The electrical pending row of route-6 was removed before the
recorded run.

Own scripts, each run inside ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/clock_insertion.tcl``
     - 305.9 and 119.1 ps at SS, 243.5 and 97.3 at TT, 211.0 and 87.0 at FF: skew over 80 ps,
       as in route-6
   * - ``scripts/scan_shift.py``
     - PASS, 8 chains, 11,150 flops, 3,228 cycles, on ``depth_slew``'s netlist
   * - ``scripts/check_cells.tcl``
     - 86,070 placed cells, outside 40,000 to 60,000; SLVT 16,051 cells, 18.6%
   * - ``scripts/check_floorplan.tcl``
     - clean
   * - ``make xcheck``, ``make xcheck-bad``
     - PASS, and the bad case fails as it must
   * - ``scripts/register_cones.py``
     - CONES PASS on the synthesized netlist

Stage keys
----------

The SLVT-twin and slew-report procedures moved from ``flow/eco_vt.tcl`` and ``flow/eco_fix.tcl``
into ``flow/eco_swap.tcl``, which both now source. That changes the keys of the
threshold-voltage, fixing and second threshold-voltage stages, whose stamps were renamed by hand
to the new keys. Before that, the changed ``flow/eco_vt.tcl`` was run on the closing round's
database into a scratch folder: its ``5_route.odb`` was byte for byte equal to the recorded
``depth_vt`` database, with the same 37 swaps. The changed ``flow/eco_fix.tcl`` was run as a dry
run on ``depth_vt`` up to its list of nets over 280 ps, which equalled the recorded one (54 pins
over 320 ps, the same 7 nets); it was stopped there, and its repair and route were not rerun.

Clock skew, read for the next step
----------------------------------

A scratch copy of ``scripts/clock_insertion.tcl`` that also wrote every sink's arrivals at SS on
``depth_slew`` gave the same 305.9 and 119.1 ps. The script's skew is the latest late arrival less
the earliest early arrival, so the constraints' 5% derates count in it: the earliest sink, the
clock gate ``u_lane1.u_stage1_gate.u_icg_clone_2``, reads 186.8 ps early and 213.6 ps late. The
late arrivals alone span 93.7 ps (212.2 to 305.9); 11,537 of the 11,589 sinks lie in one 80 ps
band of them, and the 162 sinks over 292.2 ps are all lane flops (105 in ``u_lane0``, among them
``write_data`` and ``stage2_record``, and 57 in ``u_lane1``, among them ``g_entry``). Meeting 80 ps
as the script measures it needs the tree's spread to fall by about 40 ps, either by delaying the
early branches (the gates' clones and the ``u_cfg`` and ``u_link_in`` flops near 212 ps) or by
bringing the late lane leaves in; either changes the tree and needs a route.
