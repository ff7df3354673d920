rebuild-1: the whole chain from an empty build folder
=====================================================

A fresh clone of commit 7418f68 with an empty ``build/`` (a link to a new, empty folder) ran
``make signoff FLOW_VARIANT=depth NUM_CORES=12``, the one command, from 19:53:53 on (UTC): synthesis,
floorplan, placement, clock tree, routing, then the eight ECO stages (first ECO, closing,
threshold voltage, fixing, threshold voltage again, slew, the skew rounds' buffer and swap steps)
and the sign-off. Nothing was copied from an earlier build, and no stamp was set by hand.

Each stage's database and netlist was compared, by SHA-1 of the file, with the one of the same
name in the working build that route-8 and the earlier route runs made stage by stage (several
of them with stamps set by hand, see ``runs/route-5.rst`` and ``runs/route-8.rst``).

.. image:: route-8.png

The picture is route-8's: the rebuilt database is the same file (below).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage (make target)
     - Stamp written
     - Minutes
   * - synthesis
     - 19:56:18
     - 2
   * - floorplan and scan swap
     - 19:58:59
     - 3
   * - placement and scan stitching
     - 20:13:52
     - 15
   * - clock tree and repair
     - 20:20:59
     - 7
   * - routing, fill, final report, GDS (``make final``)
     - 21:04:17
     - 43
   * - first ECO (``make eco``)
     - 21:56:04
     - 52
   * - closing (``make eco-close``, with its drc run)
     - 22:49:13
     - 53
   * - threshold voltage (``make eco-vt``)
     - 22:57:55
     - 9
   * - fixing (``make eco-fix``, with its drc run)
     - 23:52:16
     - 54
   * - threshold voltage again (``make eco-fixvt``)
     - 23:59:57
     - 8
   * - slew (``make eco-slew``)
     - 00:07:37
     - 8
   * - skew buffer step (``make eco-skew-buffer``)
     - 00:51:27
     - 44
   * - skew swap step (``make eco-skew``)
     - 01:00:51
     - 9

Five hours and seven minutes from the empty folder to the database that the sign-off judges,
at twelve threads. The detailed routes' logs show 30 to 33 GB at their peaks (32.7 GB for the first). The buffer step's
detailed route gave the same violation counts at each iteration as in route-8 (22,016, 3,751,
2,947, ... 0); the step ran to its end this time, and its stamp's key is the one set by hand in
route-8.

Comparison with the working build
---------------------------------

The comparison (``sha1sum`` of every ``.odb`` and ``.v`` in each variant's results folder, and
``diff`` of the rest of the final stage's files) gave:

- every database (``1_synth.odb`` to ``5_route.odb`` of the base variant, and ``5_route.odb``,
  ``6_1_fill.odb`` and ``6_final.odb`` of each ECO variant that writes them; the closing round
and the buffer step write ``5_route.odb`` only) and every final netlist
  (``6_final.v``): 44 files, all equal;
- ``1_2_yosys.v``, which each variant folder holds a copy of, differs only in the source paths
  that synthesis writes into its attributes (the clone's folder): with the folder name replaced,
  all nine copies are equal;
- ``depth_skew``: ``6_final.def`` equal; ``6_final.sdc`` and ``6_final.spef`` differ only in the
  date line of their headers; ``6_final.gds`` has the same length, and a walk over its records
  (``/tmp`` script, not kept) found 213 records that differ, all library and structure headers
  (BGNLIB, BGNSTR), which carry the write date, and no other.

So the committed files rebuild route-8's layout exactly, and the stamps that route-5 and route-8
set by hand named the databases that the scripts make.

Sign-off
--------

The sign-off part of ``make signoff`` (the ``signoff`` run of ``depth_skew`` at twelve threads,
the own scripts and the register-cone proof beside it) started at 01:00:51 and ended at 01:20;
``make`` exited with an error, as it must while checks are open (``check_cells.tcl`` fails on the
cell count and the command gives SIGNOFF OPEN).

``signoff``: SIGNOFF OPEN, 27 checks pass, only rtl is open, with the same 100 ``u_setup``
registers as the tool row of ``signoff/pending`` names. A field-by-field comparison of its
``report.json`` with route-8's recorded run found every figure and status equal except the
seconds each check took, the bench's simulation time (0.53 against 0.60 s), the build folder in
paths, and the lock check: the clone has no locked limits beside it, so the command reported
lock as not applicable there (``there is no ../shared/lock`` in its note), where route-8's run
compared and passed it. The record check compared the run's 23 figures with ``runs/signoff.csv``
and passed. So setup +6.5 ps at SS, hold +6.0 ps at FF, port skew 31.8 ps, clock slew 49.7 ps,
41.1 mW, 2.41% of drop; drc passed in the 77 windows of the default draw; coverage 99.6% of lines
and 99.2% of branches; gatesim 18 of 18.

Own scripts, from the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - four-state reset check
     - XCHECK PASS; the bad input fails (50 unknown samples) as it must
   * - ``scripts/scan_shift.py``
     - PASS, 8 chains, 11,150 flops, 3,228 cycles, on the final netlist
   * - ``scripts/clock_insertion.tcl``
     - PASS at SS, TT and FF: insertion 305.2, 243.0 and 210.5 ps; skew 75.5, 65.3 and 63.4 ps,
       as in route-8
   * - ``scripts/check_cells.tcl``
     - CELLS FAIL on the count (placed cells outside the planned range), as in route-8
   * - ``scripts/check_floorplan.tcl`` and the chain checks
     - clean
   * - ``scripts/register_cones.py``
     - CONES PASS

Not run in this record: ``make views`` in the clone (route-8's views were written from a
byte-equal database), a drc draw at another seed.
