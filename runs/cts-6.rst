cts-6: one clock tree with the gates as leaves
=============================================

Clock-tree trials on a copy of run cts-5's placement (RTL 1fb83ff), four threads, stopped
after the tree and its repair. They led to the flow of commit 27ceba8. Two runs went through
the repair: the one without moving the clock pin, and the one recorded here with the pin moved in the
pre-tree hook to x = 97.2 um on the south edge. In commit 27ceba8 the pin moves by
``flow/pins.tcl`` instead, to 3 um west of bank 0, and that version has not run yet.

.. image:: cts-6.png

Cause
-----

Run cts-5's tree reads 459 ps of insertion and 244 ps of skew at SS (placement parasitics).
The tree builder put the 84 clock gates and the 4 bank clock pins on a macro tree of their
own (``CTS-0011``: 88 sinks), with 4 to 8 buffers above each gate, and balanced it by the
gated branches' mean arrival. Gate clock pins then arrived between 215 and 376 ps. Below
each gate were two or three more buffer levels. A gate drove up to 421 flops spread over
up to 150 um, so each gate's flops arrived 60 to 115 ps after its clock pin. The 1,130 free
flops were then held back behind 11 buffers to match. The clock pin stood at (3.6, 0), in
the south-west corner, about 190 um from the tree's root, which cost about 106 ps of trunk.

Fix
---

``flow/pre_cts.tcl`` swaps the gates to the SLVT ``ICGx8DC`` and splits each gate's flops into
groups of at most 24, halving across the longer side. Each group gets its own gate on the
same enable (84 gates become 452), placed at the middle of its group. The gated nets are
kept out of the tree builder, so each gate drives its flops without buffers.
``-no_insertion_delay`` puts the gates, the banks and the free flops on one tree.

Results
-------

``scripts/clock_insertion.tcl`` with placement parasitics, one session a corner; setup and
hold from ``flow/report_place.tcl`` after the repair:

.. list-table::
   :header-rows: 1

   * - Run
     - SS insertion, skew (ps)
     - TT
     - FF
     - Setup WNS, SS and FF
     - Hold WNS at SS, at FF (endpoints)
     - Hold buffers
   * - cts-5
     - 459.2, 243.9
     - 391, 211
     - 356, 194
     - 0.0, 0.0
     - -8.8 at FF (13)
     - 12,012
   * - cts-6, pin unmoved
     - 416, 145
     - 350, 126
     - 322, 122
     - 0.0, 0.0
     - -17.8 (4), -25.1 (87)
     - 11,203
   * - cts-6
     - 355.8, 137.6
     - 296.2, 118.9
     - 270.8, 115.1
     - 0.0, 0.0
     - -13.0 (4), -24.0 (87)
     - 11,128

::

    corner SS, 11528 sinks of clk (11072 flops, 452 clock gates, 4 bank clock pins)
      flop  insertion  237.9 to  355.8 ps
      gate  insertion  218.2 to  331.4 ps
      bank  insertion  247.8 to  303.3 ps
    skew 137.6 ps, earliest 218.2 ps at u_setup.g_stage_gate\[3\].u_gate.u_icg_clone_2 (limit 80)

Open
----

Skew still misses at every corner, and insertion misses by 6 ps at SS. The tree is seven
to eight buffers deep, and its last two levels are unbalanced (fanout 3 to 15, then 2 to
16), so the gates' clock pins still spread by about 80 ps at SS, and the gate's own 25 ps
comes on top. Smaller sink clusters (skew 193 ps), building the tree with the checking
script's wire values (158 ps) and ``-no_obstruction_aware`` (143 ps) did not help. With
placement parasitics the script takes the platform's clock wire values, about 2.2 times
those of M5 that the tree is built with, so routed figures are expected to be lower. Route-1's tree read 108 ps
less insertion routed than at placement. Hold at FF is
worse than cts-5's (87 endpoints). None of these runs was routed.
