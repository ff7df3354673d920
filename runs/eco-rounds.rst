ECO rounds on the routed database
=================================

This is the history of the chain of eight ECO stages that followed the main flow up to run
route-10. The one flow replaced it once run one-5 signed off. The chain's scripts
(``flow/eco.tcl``, ``eco_close.tcl``, ``eco_vt.tcl``, ``eco_fix.tcl``, ``eco_slew.tcl`` and
``eco_skew_buffer.tcl``) and its make targets were removed after commit 639ea7e, where they can
still be read, and the skew rounds' swap step stays as the clock trim (``flow/eco_trim.tcl``).

The main flow (``make final``) ends at about -28 ps of setup and -35 ps of hold at FF on
its own (run route-3). Eight scripted stages follow it on the routed database, each as a
flow variant with its own results: the first ECO round, the closing round, the
threshold-voltage round, the fixing round, the threshold-voltage round again, the slew
round, and the skew rounds' buffer and swap steps. ``make signoff`` judges the last of
them. The runs route-4 to route-8 built the chain one stage at a time, and run rebuild-1
rebuilt it from an empty ``build/`` with every database equal to route-8's.

Whole-block routes
------------------

On these databases an incremental detailed route stops on DRT-1231 at scan-enable pins of
nets that no change touched (``u_lane0.g_entry[0].first[16]/SE`` on the inputs of route-4,
route-6 and route-7). Restarting after destroying that cell's nets did not get past it
(route-5, route-8), and a whole-block route on the incremental global router's guides
stalled at 245 violations (route-5). The closing and fixing rounds therefore destroy every
signal wire and route the block from a new global route. Such a route moved setup by 10 ps
(route-5) and 22 ps (route-6) from the repair before it and lengthened other nets, which is
how the three slew pins of route-6 arose. A threshold-voltage round follows each such route
to win the setup back, and the slew round of route-7 mends slew without a route.

In route-8 the buffer step of the skew rounds computed every pin's access points again
between legalization and the incremental global route. The router then took the whole block
on those guides and converged in six iterations (30 minutes), with setup 2.2 ps better.

Skew definition
---------------

Skew is judged without the 5% derates since route-8 (the Claystone-PMX specification,
section Clock tree). The derates, which the timing checks apply to every path, give a
balanced tree about a tenth of its insertion delay as skew. With them, route-8 reads 100.8
ps at SS, 85.2 at TT and 80.3 at FF. Route-7 read 94.7, 78.0 and 70.4 ps without them, so
SS failed under either definition before the skew rounds.

Stamps set by hand
------------------

The stamps of the first and closing rounds were set by hand to their keys in route-5, those
of the threshold-voltage, fixing and second threshold-voltage rounds were renamed by hand in
route-7 after a rerun of the threshold-voltage round gave a byte-equal database, and that of
the buffer step was set by hand in route-8, since its script had its comments edited while it
ran. Run rebuild-1 made the same databases under the same keys without any of them. No stamp
has been set by hand since.

Faults of the stage scripts up to rebuild-1
-------------------------------------------

These stood in the scripts of route-4 to rebuild-1 and were mended in commit 55187d6, which
changed every ECO stage's key:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - Mend
   * - The threshold-voltage round looked cells up by the timer's name, which lacks the
       escapes of a bracketed database name, so it never swapped a bracketed register
     - The cell is taken from the timer's object (``db_inst`` in ``flow/eco_lib.tcl``)
   * - The closing round left a dont_touch on ``u_setup.seed_8[9]``, the driver of a net
       without a global route to every pin, which is the start of route-8's worst setup
       path
     - ``eco_release_held`` lifts every hold after the repair, and each stage's write fails
       while a cell or net keeps a dont_touch
   * - ``flow/eco.tcl`` and ``flow/eco_close.tcl`` kept copies of library procedures, the
       closing and fixing rounds each carried the resizer retry and the whole-block route,
       the drc marker reader had two copies, and ``slower_twins`` repeated the outline and
       pin check of ``slvt_twin``
     - One library, ``flow/eco_lib.tcl``, holds every procedure that two stages use
   * - The skew rounds' buffer step stopped when no sink needed a buffer
     - The database passes on unchanged

Found in route-9 and mended: the first ECO round's fallback route on the incremental global
route's guides stalled at 116 violations, so the fallback now routes the block from a new
global route (commit e0f49c3); and the fixing round repaired nets over their capacitance
limit only where they were also slew targets, and to the limit itself, so it now selects
them on their own and repairs with a 20% capacitance margin.

Still standing: the incremental detailed route's DRT-1231 stops on untouched scan-enable
pins, and with them the two whole-block routes of the closing and fixing rounds.

DRC windows
-----------

The drc deck of ``signoff`` reads 77 of the die's 384 windows a run. Route-8's GDS passed
both runs of ``make signoff`` at the default seed and four more draws (``--seed`` 2 to 5).
The command does not say which windows a draw takes, so the windows that none of them read
are not known.

One flow (``PMX_FLOW=one``)
---------------------------

The folded flow moves each repair to where its violations arise, and keeps the chain buildable
as ``PMX_FLOW=chain`` (the default) until it signs off at least as well:

- clock-tree stage (``flow/post_cts.tcl``): design rules to 20% under the slew and capacitance
  limits, late port registers off their leaf buffers, the leaf cells of the tree balanced by
  slower twins on their placement estimates (``skew_swaps`` in ``flow/clock_lib.tcl``, the
  trunk kept SLVT), an own buffer for an early sink that shares a net with the tree, then setup
  with a 10 ps margin and hold with 20 ps;
- global-route stage: the flow's repair on global-route parasitics (``SKIP_INCREMENTAL_REPAIR
  = 0``) with 10 ps of setup and hold margin and 20% of slew and capacitance margin, then a
  buffer of its own for each port whose net reaches logic (``flow/post_global_route.tcl``);
- two ECO stages on the routed database, neither of which changes a wire: the timing stage
  (``flow/eco_timing.tcl``: SLVT twins on paths under 3 ps of setup and on drivers over 300 ps
  of slew, slower twins on paths under 2 ps of hold) and the clock trim (``flow/eco_skew.tcl``,
  the swap step of the chain).

Runs one-1 and one-2 judged the first two stages at global route. Run one-3 ran the whole
one flow from an empty ``build/`` with ``make signoff``: setup +25.9 ps and hold +5.6 ps at
sign-off, one detailed route, and SIGNOFF FAIL only on four V1.S.2 markers at clock gates
(``runs/one-3.rst``). The chain stays the default until the one flow signs off at least as well. Checked on route-9's databases in scratch runs: the timing stage took
the first ECO round's database from -24.3 to +5.1 ps of setup with 66 SLVT twins, and the trim
then took its late arrivals' spread from 84.9 to 69.3 ps with 31 swaps. The chain's
threshold-voltage and slew rounds, which now call the library's ``setup_vt_swaps`` and
``slew_vt_swaps``, ran without error on route-9's closing and threshold-voltage databases (no
cell to swap on either, as in route-9), and the closing round's dry run on route-9's first ECO
database ended at +10.8 ps of setup and +10.1 ps of hold before its route.

Known weakness: most hold-critical paths are scan links from a register's output straight to
the next scan input, with no cell between, so the timing stage's slower twins cannot mend
them (on route-9's first ECO database, a 6 ps hold target found 27 endpoints and swapped 4
buffers). Hold is therefore met before the route, with the 10 ps margin at global route.
