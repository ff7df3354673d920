rel-1: release 1.0 from a fresh clone
=====================================

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`` in a fresh clone of commit 551792f,
whose ``build/`` was an empty folder, started at 16:32 (UTC). It is the first run of the flow
without the ECO chain and the flow switch, on the variant ``base``, and the sign-off ran with
the release bars, so that nothing could stay open and the run's figures had to lie within
2% of run one-5's in ``runs/signoff.csv``.

The sign-off gave **SIGNOFF PASS** with 28 checks passing and every own script passing. The
lock check had nothing to compare in the clone's folder and was not applicable there; run
one-5 passed it, and ``signoff lock`` on commit 551792f in the project's own checkout gave
LOCK PASS. Every figure equals one-5's, and the record check passed 23 of 23 items.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Done
     - Minutes
   * - synthesis
     - 16:34:21
     - 2
   * - floorplan and scan swap
     - 16:36:28
     - 2
   * - placement and scan stitching
     - 16:47:13
     - 11
   * - clock tree, balancing and repair
     - 16:54:48
     - 8
   * - global route, repair, port buffers, gate blockages, detailed route, fill
     - 17:38:04
     - 43
   * - timing stage (2 slew drivers, 2 launch flops, 1,408 blockages removed)
     - 17:39:59
     - 2
   * - clock trim (5 swaps), fill, final report, GDS
     - 17:47:10
     - 7
   * - ``signoff`` with the release bars
     - 17:58:42
     - 12

From the empty folder to the judged database took 1 hour 15 minutes.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 160 s
   PASS  drc          3 of 3 items passed, 571 s
   PASS  rtl          7 of 7 items passed, 691 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pmx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table:: Against one-5
   :header-rows: 1

   * - Figure
     - one-5 (commit 4a7bae7, variant ``one``)
     - rel-1 (commit 551792f, variant ``base``)
   * - Setup at SS; hold at FF
     - +19.3 ps; +4.3 ps
     - +19.3 ps; +4.3 ps
   * - Insertion, skew at SS (``scripts/clock_insertion.tcl``)
     - 295.2, 74.3 ps
     - 295.2, 74.3 ps
   * - Clock-pin slew; port skew
     - 48.6 ps; 32.9 ps
     - 48.6 ps; 32.9 ps
   * - Static drop; power
     - 1.60%; 42.8 mW
     - 1.60%; 42.8 mW
   * - Placed cells, cell area, wire
     - 87,645, 11,944 um2, 614.4 mm
     - 87,645, 11,944 um2, 614.4 mm

The removal of the chain and the flow switch left the flow's results unchanged: every stage
of rel-1 logged the same counts as one-5's (359 hold buffers at global route, 21,471 router
violations after the first pass, 2 launch flops and 5 trim swaps).

Own scripts
-----------

.. code-block:: text

   XCHECK PASS                       (xcheck-bad fails as it must)
   scan shift: PASS, 8 chains, 11150 flops, 3228 cycles
   CLOCK PASS SS   insertion 295.2 ps, skew 74.3 ps
   CLOCK PASS TT   insertion 230.1 ps, skew 61.1 ps
   CLOCK PASS FF   insertion 196.0 ps, skew 56.1 ps
   placed cells 87643; SLVT 17.0%; CELLS PASS
   check_floorplan: clean

Hand-off views
--------------

``make views NUM_CORES=12`` in the clone built the views of ``base_trim`` into ``build/views``,
``make views-check`` read them back (``VIEWS PASS``, 48 items: the LEF's 238.687 by 150.679 um
and 820 pins against the database, every model arc at SS, TT and FF against flat timing of the
same corner within 0.5 ps, each SPEF's 88,722 nets against the netlist), and ``make
views-check-bad`` failed as it must on the SS model with one setup arc raised by 50 ps
(``VIEWS FAIL: liberty SS setup``). The port figures are those of run one-5's views.

