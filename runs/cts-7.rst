cts-7: the one-tree flow rebuilt from synthesis
===============================================

The flow of commit 27ceba8 (gates cloned to 24 flops, one tree, ``clk`` 3 um west of bank 0)
built from synthesis to the end of the tree and its repair, as ``make cts FLOW_VARIANT=tree``
at eight threads, alongside run route-2's detailed route. The pin landed at (104.4, 0).

.. image:: cts-7.png

::

    [INFO FLW-0942] 84 clock gates swapped to ICGx8DC_ASAP7_75t_SL
    [INFO FLW-0943] 452 clock gates of at most 24 flops
    [INFO RSZ-0032] Inserted 12350 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-6 (run cts-5's placement)
     - cts-7 (rebuilt)
   * - Insertion, skew at SS (ps)
     - 355.8, 137.6
     - 400.9, 191.8
   * - at TT
     - 296.2, 118.9
     - 349.5, 180.7
   * - at FF
     - 270.8, 115.1
     - 330.2, 182.9
   * - Setup WNS at SS and FF
     - 0.0, 0.0
     - 0.0, 0.0
   * - Hold WNS at SS, at FF (endpoints)
     - -13.0 (4), -24.0 (87)
     - -24.2 (8), -47.5 (178)

All figures are from ``scripts/clock_insertion.tcl`` with placement parasitics and
``flow/report_place.tcl``. The rebuilt tree is 45 ps longer and 54 ps more skewed at SS than
the same settings on cts-5's placement. The cause was not examined in this run. The placement differs,
since the pin moved before placement and the chains were stitched again, while cts-6 moved
the pin only ahead of the tree. Hold at FF doubled. The database is kept as
``build/flow/results/asap7/pmx/tree/4_cts.odb`` and is not routed.
