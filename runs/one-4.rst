one-4: the one flow with padded clock gates, SIGNOFF FAIL on two V1 markers and 0.2 ps of hold
===============================================================================================

``make signoff PMX_FLOW=one FLOW_VARIANT=one NUM_CORES=12 SIGNOFF_FLAGS=--record`` from an
empty ``build/`` on commit 787b642, started at 12:57 (UTC) and run through without a stop. The
clock gates kept a free site on each side in every legalization after the tree. The sign-off
gave **SIGNOFF FAIL**: 26 checks pass, drc fails on two V1.S.2 markers and slack fails on two
hold endpoints at FF by 0.2 ps. Every own script passes.

.. image:: one-4.png

The picture is the clock trim's database (``one_trim``), with the colors of run one-3.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Done
     - Minutes
     - Figures
   * - synthesis
     - 12:58:09
     - 1
     - 73,616 cells
   * - floorplan and scan swap
     - 13:00:33
     - 2
     -
   * - placement and scan stitching
     - 13:12:28
     - 12
     - ``flow/check_place.tcl`` and ``scripts/check_floorplan.tcl`` clean, ``signoff --early``
       passes (5 of 5)
   * - clock tree, balancing and repair
     - 13:19:18
     - 7
     - 704 gates; leaf arrivals 225.5-311.7 ps, after 54 swaps 237.1-311.7 ps; 10,905 hold
       buffers
   * - global route, repair, port buffers
     - 13:29:20
     - 10
     - no overflow; 359 hold buffers; eight scan-out ports buffered
   * - detailed route, fill
     - 14:00:55
     - 32
     - 21,458 violations after the first pass, 0 after the last
   * - timing stage (no wire changed)
     - 14:02:58
     - 2
     - setup +15.8, hold -2.6 ps (ECO timer); 0 setup swaps, 2 slew drivers to SLVT, 0 hold
       swaps; "left after the timing stage: hold -2.6 ps"
   * - clock trim (no wire changed), fill, final report, GDS
     - 14:10:04
     - 7
     - late arrivals 219.1-294.5 ps, after 4 swaps 224.6-294.4; setup +19.3, hold -0.2 ps
   * - ``signoff`` and the own scripts
     - 14:21:39 (``signoff``)
     - 11 (``signoff``)
     -

From the empty folder to the judged database took 1 hour 13 minutes.

Sign-off
--------

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 169 s
           fail hold/func/FF: -0.000213 ns (at least 0), u_setup.bias_value[18]$_SDFF_PN0_/QN to u_lane1.pick_bias[18]$_DFF_P_/D; 2 of 24053 endpoints miss, by 0.000346 ns in all
           fail hold/shift/FF: -0.000213 ns (at least 0), u_setup.bias_value[18]$_SDFF_PN0_/QN to u_lane1.pick_bias[18]$_DFF_P_/D; 2 of 24053 endpoints miss, by 0.000346 ns in all
   FAIL  drc          3 of 4 items passed, 577 s
           fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (16.91, 62.81) in pmx, (99.03, 32.03) in pmx; stock blocks have none
   PASS  rtl          7 of 7 items passed, 694 s
   SIGNOFF FAIL pmx (not signed off): 26 passed; failed: drc, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Against one-3 and route-8
   :header-rows: 1

   * - Figure
     - route-8 (chain)
     - one-3
     - one-4
   * - Setup, SS
     - +6.5 ps
     - +25.9 ps
     - +19.3 ps, ``u_setup.slope_shift_14[0]`` to ``u_setup.slope_15[3]``
   * - Hold, FF (TT, SS)
     - +6.0 ps (+15.6, +23.1)
     - +5.6 ps (+14.7, +18.3)
     - -0.2 ps on 2 endpoints (+12.0, +15.7)
   * - Insertion, skew at SS (``scripts/clock_insertion.tcl``)
     - 305.2, 75.5 ps
     - 296.5, 73.4 ps
     - 294.4, 74.4 ps
   * - Insertion, skew at TT; FF
     - 243.0, 65.3; 210.5, 63.4 ps
     - 231.7, 60.1; 197.3, 55.1 ps
     - 229.2, 60.3; 194.9, 55.1 ps
   * - Clock-pin slew; port skew at SS
     - 49.7 ps; 31.8 ps
     - 48.6 ps; 32.7 ps
     - 48.6 ps; 32.7 ps
   * - Static drop; power on the workload
     - 2.41%; 41.1 mW
     - 1.60%; 42.8 mW
     - 1.60%; 42.8 mW
   * - Placed cells, cell area
     - 86,071, 11,716 um2
     - 87,655, 11,945 um2
     - 87,645, 11,944 um2
   * - drc (77 windows)
     - pass
     - 4 V1.S.2 markers
     - 2 V1.S.2 markers

Cause of the hold miss
----------------------

Both endpoints are fed by a flop through one ``INVx1`` that is RVT already:

.. code-block:: text

   0.1465 ^ u_setup.bias_value[18]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   0.1774 ^ u_setup.bias_value[18]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
   0.1954 v _068793_/Y (INVx1_ASAP7_75t_R)
   0.1989 v u_lane1.pick_bias[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   0.1881 ^ u_lane1.pick_bias[18]$_DFF_P_/CLK, capture clock 41.6 ps after launch
   -0.0002   slack (VIOLATED)

The global route's repair left them above its 10 ps margin; the routed wires took 12.6 ps,
and the timing stage found no cell on the path with a slower twin, since it leaves flops
alone. The launch flop has one (``SDFHx1_ASAP7_75t_R``, same outline and pins). The timing
stage now gives the launch flop of a path still under its hold margin its slower twin, where
setup keeps a 3 ps floor and the worst hold does not fall. Run on this build's routed
database in a scratch folder, it swapped the two ``bias_value`` flops and left hold at +3.1 ps
and setup at +15.8 ps (ECO timer).

Cause of the drc miss
---------------------

The padding took away the two markers that lay between a gate and its side neighbor. The two
left, at the same places as in one-3, lie inside one gate each. The clock net's router via
sits on an M1 stub of the gate's ``CLK`` pin, and the pin's own V1, drawn in the cell, lies
below it (gate at the origin, in nm):

.. code-block:: text

   u_vrf.g_entry[2].u_gate.u_icg           router V1 2304-2322 x 180-198, cell V1 2332-2350 x 144-162
   u_setup.g_stage_gate[7]...u_icg_clone_4 router V1  270-288 x 180-198, cell V1  248-266 x 144-162

The corners stand 20.6 and 18.4 nm apart, which the router's rules accept (V1 spacing
18 nm) and the deck does not (23 nm). Reading every ``ICGx8DC`` in this database's DEF gives
the same pattern at four gates, two of them outside the 77 windows that the check read, and
six more router vias straight above a cell via, which the deck does not flag. Padding does not
reach it, and all ten ``ICG`` masters of the library draw V1 in their ``CLK`` pins. The fix
puts a V1 blockage over both end stubs of each gate's ``CLK`` pin after the global route, so
that the router reaches the pin by its M2 or its middle stubs, and the timing stage removes
the blockages again. It is checked by a detailed route in a scratch folder before the next
run.
