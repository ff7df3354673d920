cts-5: chains by clock branch, hold closed at placement parasitics
==================================================================

The RTL of commit 1fb83ff with the flow of commit c62d754, in which the scan chains walk
the flops of each clock branch in a row (``flow/scan_stitch.tcl``). Built by
``make final FLOW_VARIANT=gs`` from synthesis on (eight threads, ``NUM_CORES`` = 8), and
stopped when detailed routing began, because one detailed route (run route-1, on cts-4's
database) already held 28 GB of the machine's 47. Synthesis to the end of global routing took
59 minutes. The database is kept as ``build/flow/results/asap7/pmx/gs/5_1_grt.odb``.

.. image:: cts-5.png

Cause
-----

On cts-4's database, hold at FF in a session of its own (``scripts/hold_links.tcl``: the
functional SDC, placement parasitics, clock wires on M5) found 961 endpoints failing hold,
all scan inputs, and 957 of them take their data from a chain neighbor behind another
clock gate or from a ``scan_in`` port. The tree balances different gates' branches only
coarsely, so those links see up to the full skew of the tree. Walking each branch in its
own serpentine leaves one such link per branch and chain.

Placement
---------

::

    [INFO FLW-0943] 85 clock branches in the chain order
    [INFO FLW-0941] 11150 scan flops in 8 chains, 46506.2 um flop to flop

The chain wire doubled (20.6 mm in place-6), and placement came out much as before:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place-6
     - cts-5's placement
   * - Placed cells (``scripts/check_cells.tcl``)
     - 73,544
     - 73,562
   * - SLVT share
     - 20.3%
     - 20.3%
   * - Setup at SS (``flow/report_place.tcl``)
     - -177.0 ps, 19 endpoints
     - -94.5 ps, -0.64 ns, 12 endpoints (``u_setup.slope_digit_12``)
   * - Hold at FF
     - -0.8 ps, 44 endpoints
     - -1.5 ps, 43 endpoints
   * - ``scripts/check_floorplan.tcl``
     - clean
     - clean, chains 0 to 6 of 1,581 to 1,582 flops

Clock tree and repair
---------------------

The tree step's own repair: setup from 35 failing endpoints to none in its view, 4
buffers and 47 resized cells; hold found 12,063 endpoints under its 20 ps margin and
stopped after 12,012 buffers (RSZ-0064; 8,373 in cts-4). Nearly every scan input sits
under the margin, however the chain is ordered, since the link is a bare wire.

After repair (``flow/report_place.tcl``, placement parasitics, clock wires on M5 as the
flow estimates them; cts-4 read again with the same script)::

    cts-5  slow  setup wns      0.0 ps  tns         0.0 ps       0 endpoints
    cts-5  fast  hold  wns     -8.8 ps  tns       -59.2 ps      13 endpoints
    cts-4  slow  hold  wns    -36.6 ps  tns     -2372.0 ps     302 endpoints
    cts-4  fast  hold  wns    -33.7 ps  tns    -10561.5 ps     961 endpoints

FF alone (``scripts/hold_links.tcl``): 13 endpoints under zero, 8 of them scan inputs (6 with
both flops on one branch).

Clock tree (``scripts/clock_insertion.tcl``, SS, placement parasitics)::

    flop  insertion  305.0 to  459.2 ps
    gate  insertion  215.3 to  376.2 ps
    bank  insertion  314.0 to  408.4 ps
    insertion 459.2 ps at u_lane0.stage2_half_x\[3\]$_SDFF_PP0_ (limit 350)
    skew 243.9 ps, earliest 215.3 ps at u_lane0.u_stage2_gate.u_icg (limit 80)

The chain order does not change the tree, which still misses both limits.

Scan shift on the tree's netlist (``scripts/scan_shift.py``)::

    scan shift: PASS, 8 chains, 11150 flops, 3228 cycles

Global route
------------

No overflow, 782 mm of wire (761 mm on cts-4's database). The flow's report at global
route (``5_global_route.rpt``, global-route parasitics, both corners in one session):
setup WNS -46.9 ps, TNS -2.35 ns; worst hold -13.1 ps. The worst setup path runs from
``u_setup.reciprocal_11`` into ``u_setup.slope_digit_12``, and its launch branch arrives
about 54 ps after the capture branch, behind a delay buffer ahead of its clock gate.

Not run on this database: detailed routing, extraction and ``signoff``.
