cts-4: clock tree on place-6, setup within 16 ps
=================================================

The clock tree and its repair on place-6's database (ABC area script), with the flow of
commit 1f4a512. Fourteen threads, 14 minutes.

.. image:: cts-4.png

Results
-------

Timing after repair (``flow/report_place.tcl``, propagated clocks, placement parasitics)::

    slow  setup wns    -15.4 ps  tns      -113.7 ps      24 endpoints
    slow  hold  wns    -51.4 ps  tns     -3782.4 ps     324 endpoints
    fast  hold  wns    -75.7 ps  tns    -66151.3 ps    4605 endpoints

      22  u_setup -> u_setup
       2  u_lane0 -> u_lane0

Setup repair took the 50 failing endpoints from -207.1 ps to +1.0 ps in its own view,
resizing 64 cells and adding 5 buffers. Hold repair found 12,674 endpoints under its 20 ps
margin and stopped after 8,373 buffers (5.5% area) with -37.1 ps left in its view
(RSZ-0064), on scan inputs such as ``u_lane0.stage1_first_size[4]/SI``.

Clock tree (``scripts/clock_insertion.tcl``, SS, placement parasitics)::

    flop  insertion  308.5 to  466.3 ps
    gate  insertion  215.3 to  372.3 ps
    bank  insertion  328.8 to  408.3 ps
    insertion 466.3 ps (limit 350), skew 251.0 ps (limit 80)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - cts-3
     - cts-4
   * - Setup at SS after repair
     - -121.0 ps, -2.3 ns, 93 endpoints
     - -15.4 ps, -0.11 ns, 24 endpoints
   * - Hold at FF after repair
     - -68.6 ps, 888 endpoints
     - -75.7 ps, 4,605 endpoints
   * - Hold buffers
     - 12,745
     - 8,373 (repair stopped)
   * - Insertion, skew at SS
     - 440.9 ps, 230.3 ps
     - 466.3 ps, 251.0 ps

Setup is within the 5% of the period that placement aims at. Hold on the scan inputs and
the tree's insertion and skew are open, and both come from the same tree: the free flops
wait behind delay buffers while the gated ones do not. Not run on this database: the chain
and shift checks, insertion at TT and FF, and routing.
