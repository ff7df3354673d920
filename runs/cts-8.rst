cts-8: where the tree's skew comes from
=======================================

Tree trials on run route-3's placement (flow of commit 27ceba8, ``make final
FLOW_VARIANT=tree NUM_CORES=12``), each through the tree and its repair at two or three
threads, in variants of their own. The last one, xg, became the flow of commit 5f3363f.

Cause
-----

The tree of route-3 has 1,586 sinks on ``clk``: 1,130 free flops, 452 clock gates and the four
banks. The builder clustered them into 460 groups and built a six-level H-tree of BUFx12, and
clustered groups got a leaf buffer below the sixth level. Single sinks did not, and hang on the
sixth-level buffers directly. Arrival at SS by the kind of driver, from placement parasitics
with clock wires on M5:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Driven by
     - Count
     - Arrival (ps)
   * - clock gates
     - sixth-level buffer
     - 202
     - 219 to 290, mean 236
   * - clock gates
     - leaf buffer
     - 250
     - 246 to 281, mean 261
   * - free flops
     - leaf buffer
     - 1,130
     - 241 to 273, mean 256
   * - gated flops
     - clock gate
     - 9,942
     - 244 to 321, mean 278
   * - banks
     - sixth-level buffer
     - 4
     - 236 to 297

Each level of the tree is balanced to about 15 ps. The skew comes from the mixed depth of the
last level (about 30 ps), from the gate's own delay and its unbuffered net to 24 flops (25 to
45 ps), and from a few sinks at the end of long leaf wires.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Insertion, skew at SS (ps)
     - Hold buffers
   * - route-3's tree
     - none
     - 320.6, 129.6
     - 12,350
   * - xa
     - clusters of at most 12 sinks and 20 um, ``-balance_levels``
     - 349.4, 169.1
     - 7,654
   * - xb
     - clusters of at most 20 sinks and 30 um, ``-balance_levels``
     - 332.1, 155.9
     - 8,881
   * - xc
     - every gate behind a leaf buffer moved to the buffer's input net after the tree
     - 335.2, 142.3
     - 12,474
   * - xd
     - a leaf buffer for the sinks on each net of the last tree level
     - 319.7, 114.1
     - 10,937
   * - xe
     - as xd, gates of at most 16 flops, ``repair_design`` after the tree
     - 346.3, 141.1
     - 11,978
   * - xf
     - as xd, ``repair_design`` after the tree
     - 319.8, 114.2
     - 10,937
   * - xg
     - as xf, and each gate's flops span at most 50 um in width plus height
     - 324.0, 119.2
     - 10,958

Moving the gates one level up did not make them earlier. The sixth-level nets then run to
gates up to 50 um away, and the added load slowed the leaf buffers on the same nets, so the free
flops arrived 15 ps later on average. Larger clusters cut the hold buffers by 28 to 38% but
spread the arrivals further. Routed, route-3's tree reads 295.9 ps and 124.6 ps at SS, so the
insertion limit is met and skew is the open item.

With leaf buffers below the last level (xd), every sink is seven buffers deep. Skew fell by
15 ps and hold buffers by 11%. The gated flops are now the late group (256 to 320 ps, mean 280)
against 233 to 278 ps for the gates, free flops and banks, so the gate's own delay and the
spread of its 24 loads set most of what is left. Smaller gates (xe) added sinks and made the
tree worse.

Route-3's signoff run found 20 clock pins over the 60 ps clock slew limit at TT, on the nets of
three ``u_setup`` gates whose flops spread over up to 94 um. With the span bound (xg), 513
gates in place of 452, the worst gate net's slew at TT falls from 71.6 ps (xf) to 35.6 ps,
with placement parasitics, for 5 ps more skew. ``repair_design`` after the tree (xe to xg)
buffers the gates' enable and test-enable nets, which cloning left with up to 0.71 ns of slew
at SS in route-3.

Delay buffers on the earliest leaf nets after the tree were not tried.

All figures are from ``scripts/clock_insertion.tcl`` and an arrival listing by driver written
for this analysis and not kept. From this run on, the script estimates clock wires on M5 with
placement parasitics. Runs cts-6 and cts-7 used the platform's clock wire figure, and read
higher.
