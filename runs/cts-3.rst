cts-3: clock tree on place-5 with SLVT x4 clock gates
======================================================

The clock tree and its repair on place-5's database, with the flow of commit 677c25b: the 84
clock gates swapped from RVT ICGx2 to SLVT ICGx4 before the tree, SLVT BUFx12 buffers, clock
wires estimated on M5, no level balancing, and ``scan_en`` timed at the 10 ns shift period.
Eight threads, 45 minutes, most of it in repair.

.. image:: cts-3.png

Results
-------

Timing after repair (``flow/report_place.tcl`` with propagated clocks and placement
parasitics)::

    slow  setup wns   -121.0 ps  tns     -2264.0 ps      93 endpoints
    slow  hold  wns    -44.0 ps  tns      -879.3 ps      67 endpoints
    fast  hold  wns    -68.6 ps  tns     -9355.6 ps     888 endpoints

      70  u_setup -> u_setup
      15  u_vrf -> u_setup
       5  u_lane1 -> u_lane1

Repair resized about 1,700 cells and added about 150 buffers for setup; hold repair found
12,048 endpoints under its 20 ps margin, nearly all scan inputs, and added 12,745 buffers.

Clock tree (``scripts/clock_insertion.tcl``, SS, placement parasitics)::

    flop  insertion  305.5 to  440.9 ps
    gate  insertion  210.6 to  352.3 ps
    bank  insertion  324.6 to  384.2 ps
    insertion 440.9 ps (limit 350), skew 230.3 ps (limit 80)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place-4 tree
     - cts-3
   * - Setup at SS after repair
     - -152.2 ps, -328.1 ns, 7,353 endpoints
     - -121.0 ps, -2.3 ns, 93 endpoints
   * - Hold at FF after repair
     - -95.5 ps, 789 endpoints
     - -68.6 ps, 888 endpoints
   * - Insertion, skew at SS
     - 468.3 ps, 293.1 ps
     - 440.9 ps, 230.3 ps
   * - Hold buffers
     - 13,255
     - 12,745

Checks on this database: ``scripts/check_floorplan.tcl`` is clean (84 clock gates and
11,150 scan flops with SE on ``scan_en``, eight chains of 1,581 to 1,582 flops and 78), and
``scripts/scan_shift.py`` on its netlist passes all eight chains in 3,228 cycles.

Diagnosis
---------

The faster gates took one of the delay buffers away, but five still stand ahead of every
free flop (about 100 ps), because the tree builder puts the clock gates and the banks on
its macro tree and delays the register tree to match their branches::

    wire23324/Y (BUFx12f_ASAP7_75t_SL)            44.1
    delaybuf_28_clk/Y ... delaybuf_32_clk/Y      151.4
    clkbuf_leaf_74_clk_regs/Y                    320.8

The flops alone spread over 135 ps. Insertion and skew both still miss.

Next
----

Clock gates treated as ordinary sinks of the register tree, or a trunk of the project's own,
so that the free flops need no delay buffers. Not tried in this run. Global and detailed
routing go on from this database.
