route-4: sinks at one depth, bounded gate groups, and the ECO stage to sign-off
===============================================================================

The flow of commit 5f3363f on run route-3's placement (RTL 1fb83ff), twelve threads, as the
variant ``depth``: ``make final FLOW_VARIANT=depth NUM_CORES=12``, then ``make signoff
FLOW_VARIANT=depth NUM_CORES=12 SIGNOFF_FLAGS=--record`` at commit 0852807, which runs the ECO
stage, fill, final report and GDS of ``depth_eco``, the complete ``signoff`` run and the own
scripts. The placement was taken over from route-3 by renaming its stage stamps, since the
variant's name is part of each stage key and the stage inputs were the same.

.. image:: route-4.png

Clock tree and route
--------------------

The tree step swapped 84 gates to ``ICGx8DC`` and cloned them into 513 gates of at most 24
flops and 50 um of span, added 63 leaf buffers below the last tree level, and buffered the
clones' enable nets (111 buffers in 36 nets). Hold repair inserted 10,958 buffers, against
12,350 in route-3. Global routing had no overflow (781.1 mm). Detailed routing took 33 minutes
at a peak of 32.6 GB, with 22,701, 4,015, 2,838, 209, 4 and 0 violations after iterations 0 to
5, 637.6 mm of wire and 839,061 vias.

``scripts/clock_insertion.tcl`` on the routed database before the ECO:

.. list-table::
   :header-rows: 1

   * - Corner
     - route-3 insertion, skew (ps)
     - route-4 insertion, skew (ps)
   * - SS
     - 295.9, 124.6
     - 315.5, 130.6
   * - TT
     - 241.6, 107.3
     - 255.7, 111.2
   * - FF
     - 218.0, 103.7
     - 225.6, 103.0

The leaf buffers add a level to a third of the sinks, which costs 20 ps of insertion at SS.
The skew that they removed at placement (run cts-8, 129.6 to 119.2 ps) did not survive
routing. The earliest sink is still a gate and the latest a gated flop.

ECO
---

On extracted parasitics the ECO stage found setup at -15.9 ps and hold at -34.1 ps. It
buffered ten scan ports and 49 slew nets (64 buffers), repaired setup to +4.0 ps with ten
cells resized and hold to its 5 ps margin with 201 buffers on 117 endpoints, kept a free site
beside each new cell, and destroyed the wires of 300 nets. The incremental detailed route
stopped at 10 to 20% of iteration 0 with ``DRT-1231`` on ``u_lane0.g_entry[0].first[16]/SE``,
so the stage destroyed every signal wire (86,410 nets) and routed the whole block again on its
guides. That took 35 minutes and ended with no violation. The stage's own figures afterwards
were -5.7 ps of setup and -3.7 ps of hold.

The first ``signoff`` run on that database (from ``make signoff``) failed structure and equiv.
The inner nets of seven port buffers had kept their ports' names, so the written netlist drove
``scan_in[1]``, ``scan_in[3]`` and ``scan_out[2]`` to ``scan_out[6]`` from both sides, and the
five registers that read the chain ends' outputs differed from the synthesized netlist. That run
was stopped. ``flow/eco_port_names.tcl`` (commit 9c0e317) renamed the seven nets on the routed
database through the flow's run target, without touching a wire, and the fill, final report
and GDS were run again. The run below and the own scripts were then started by hand, each as
``make signoff`` runs it.

signoff
-------

``signoff run signoff/pmx.toml -D variant=depth_eco --out build/signoff/depth_eco -j 12
--record``::

    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  electrical   13 of 15 items passed
        fail pending/slew/*: nothing fails under the pending row pmx:electrical:slew/*: remove the row
        fail pending/port_buffers: nothing fails under the pending row pmx:electrical:port_buffers: remove the row
    OPEN  slack        33 of 36 items passed
        fail setup/func/SS: -0.005693 ns, u_setup.mantissa_low_8[6]$_DFF_P_/QN to
             u_setup.newton_error_9[8]$_DFF_P_/D; 2 of 23867 endpoints miss, by 0.01034 ns in all
        fail hold/func/FF: -0.003696 ns, u_lane0.stage2_record[22]$_SDFF_PP0_/QN to
             u_lane0.stage2_record[116]$_DFF_P_/SI; 1 of 23862 endpoints miss
    FAIL  clocks       13 of 17 items passed
        fail port_skew/func/SS/clk: 0.054874 ns (at most 0.05), u_rob.first_primitive[209]$_DFF_P_/CLK
             at 0.2954, mean 0.2406; 23 of 952 port registers over
        fail pending/slew/*: nothing fails under the pending row pmx:clocks:slew/*: remove the row
    PASS  routing      5 of 5 items passed
    FAIL  drc          3 of 4 items passed
        fail rule/V1.S.2: 3 of 'Min. corner-to-corner spacing between two V1 instances' at
             (21.17, 126.53), (26.57, 139.15), (24.04, 118.97) in pmx; stock blocks have none
        note: the deck ran on 77 of the die's 384 windows
    PASS  ir           2 of 2 items passed
    OPEN  rtl          5 of 6 items passed
        fail registers: 100 of 11446 registers' next states differ from the RTL: u_setup.delta_x1_3[0] ...
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pmx (not signed off): 23 passed; failed: drc, clocks, electrical; open: rtl, slack

Slew, the port buffers and the clock-pin slew at TT now pass, so their pending rows were
removed. Two misses are new. Port-register skew is 54.9 ps at SS against 50: the output
registers of ``u_rob`` are gated flops, and with the leaf buffers of this flow they arrive
last. The drc deck found three V1 corner-spacing faults near x = 21 to 27 um, y = 119 to 139 um
(one of them also in route-3), which the router's own check does not hold. Both were added to
``signoff/pending``. Power is 41.2 mW and the static drop 2.45% (17.1 mV). The run took 11
minutes.

With the pending list brought up to date, a second run on the same database
(``signoff run signoff/pmx.toml -D variant=depth_eco --out build/signoff/route-4 -j 12``, not
recorded, 12 minutes) ends::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN pmx (not signed off): 25 passed; open: rtl, drc, slack, clocks;
        not applicable: frozen, antenna, rebuilt, levels, faults

Own scripts on the same database:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/clock_insertion.tcl``
     - 320.4 and 134.7 ps at SS, 260.1 and 114.9 at TT, 229.7 and 106.5 at FF: skew over 80 ps
   * - ``scripts/scan_shift.py``
     - PASS, 8 chains, 11,150 flops, 3,228 cycles
   * - ``scripts/check_cells.tcl``
     - 85,893 placed cells, outside 40,000 to 60,000; SLVT 18.6%
   * - ``scripts/check_floorplan.tcl``
     - clean
   * - ``make xcheck``, ``make xcheck-bad``
     - PASS, and the bad case fails as it must
   * - ``scripts/register_cones.py``
     - CONES PASS on the synthesized netlist

Cells grew from 73,544 at placement to 85,893, mostly by the 10,958 hold buffers of the
tree step.
