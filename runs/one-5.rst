one-5: the one flow from an empty build folder, SIGNOFF PASS
============================================================

``make signoff PMX_FLOW=one FLOW_VARIANT=one NUM_CORES=12 SIGNOFF_FLAGS=--record`` from an
empty ``build/`` on commit 4a7bae7, started at 14:56 (UTC) and run through without a stop.
Against one-4 it adds two fixes: a V1 blockage over the end stubs of each clock gate's ``CLK``
pin during the detailed route, and a slower twin for the launch flop of a path that still
misses hold in the timing stage. The sign-off gave **SIGNOFF PASS** with 28 checks passing,
and every own script passes. It is the run of record of the one flow.

.. image:: one-5.png

The picture is the clock trim's database (``one_trim``), colored by unit: setup blue, lane 0
bluish green, lane 1 sky blue, vertex and face links orange, register file vermilion, reorder
buffer yellow, dispatch reddish purple, configuration grey, hold buffers wine, clock tree
black, other buffers indigo, banks light grey.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Done
     - Minutes
     - Figures
   * - synthesis
     - 14:58:17
     - 2
     - 73,616 cells
   * - floorplan and scan swap
     - 15:00:37
     - 2
     -
   * - placement and scan stitching
     - 15:14:32
     - 14
     -
   * - clock tree, balancing and repair
     - 15:21:29
     - 7
     - 704 gates; leaf arrivals 225.5-311.7 ps, after 54 swaps 237.1-311.7 ps
   * - global route, repair, port buffers, gate blockages
     - 15:31:47
     - 10
     - no overflow; 359 hold buffers; eight scan-out ports buffered; 1,408 V1 blockages
   * - detailed route, fill
     - 16:04:07
     - 32
     - 21,471 violations after the first pass, 7 before the last, 0 after it
   * - timing stage (no wire changed)
     - 16:06:14
     - 2
     - before: setup +15.8, hold -2.6 ps (ECO timer); 2 slew drivers to SLVT, 2 launch flops to
       RVT; after: setup +15.8, hold +3.1 ps; 1,408 blockages removed
   * - clock trim (no wire changed), fill, final report, GDS
     - 16:13:49
     - 8
     - late arrivals 219.1-295.3 ps, after 5 swaps 225.3-295.2 (spread 76.1 to 69.9); setup
       +19.3, hold +4.3 ps
   * - ``signoff``
     - 16:25:33
     - 12
     -

From the empty folder to the judged database took 1 hour 17 minutes, with one detailed
route and no stage after it that routes a wire.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 176 s
   PASS  clocks       16 of 16 items passed, 425 s
   PASS  drc          3 of 3 items passed, 561 s
           note: the deck ran on 77 of the die's 384 windows; --seed draws others
   PASS  rtl          7 of 7 items passed, 703 s
   SIGNOFF PASS pmx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Against route-8, route-9 and one-4
   :header-rows: 1

   * - Figure
     - route-8 (chain, last complete sign-off)
     - route-9 (chain, partial sign-off)
     - one-4
     - one-5
   * - Setup, SS
     - +6.5 ps
     - +3.0 ps
     - +19.3 ps
     - +19.3 ps, ``u_setup.slope_shift_14[0]`` to ``u_setup.slope_15[3]``
   * - Hold, FF (TT, SS)
     - +6.0 ps (+15.6, +23.1)
     - +2.8 ps
     - -0.2 ps (+12.0, +15.7)
     - +4.3 ps, ``u_lane1.g_entry[3].second[48]`` to ``second[59]`` (+11.7, +14.8)
   * - Insertion, skew at SS (``scripts/clock_insertion.tcl``)
     - 305.2, 75.5 ps
     - not measured
     - 294.4, 74.4 ps
     - 295.2, 74.3 ps
   * - Insertion, skew at TT; FF
     - 243.0, 65.3; 210.5, 63.4 ps
     - not measured
     - 229.2, 60.3; 194.9, 55.1 ps
     - 230.1, 61.1; 196.0, 56.1 ps
   * - Clock-pin slew at TT; port skew at SS
     - 49.7 ps; 31.8 ps
     - 67.6 ps (fail); 37.5 ps
     - 48.6 ps; 32.7 ps
     - 48.6 ps; 32.9 ps
   * - Static drop; power on the workload
     - 2.41%; 41.1 mW
     - not measured
     - 1.60%; 42.8 mW
     - 1.60%; 42.8 mW
   * - Placed cells, SLVT share, cell area
     - 86,071, 11,716 um2
     - 87,323, 16.8%
     - 87,645, 11,944 um2
     - 87,645, 17.0%, 11,944 um2
   * - drc (77 windows)
     - pass
     - not run on the last database
     - 2 V1.S.2 markers
     - pass

Against route-9, the chain's last run on this RTL, setup and hold are better. Against route-8,
the chain's last complete sign-off on the RTL before the rtl fix, setup and skew are better
and hold at FF is 1.7 ps lower (+4.3 against +6.0 ps).

The blockages held: reading every ``ICGx8DC`` of the routed DEF finds no router V1 on a
``CLK`` stub within 23 nm of the cell's own V1, against ten in one-4 (the same reading on a
detailed route of one-4's global route with the blockages, in a scratch folder, gave the
same). The drc check reads 77 of the 384 windows, so the rest of the die is covered by that
reading only for this one pattern. Two more draws on this GDS passed
(``signoff run signoff/pmx.toml -D variant=one_trim --only drc --seed N`` for N = 2 and 3, 77
windows each, 958 and 1,004 s at three threads beside another run).

Own scripts
-----------

Each ran inside ``make signoff`` on ``one_trim`` and passed:

.. code-block:: text

   XCHECK PASS                       (four-state reset check; xcheck-bad fails as it must)
   scan shift: PASS, 8 chains, 11150 flops, 3228 cycles
   CLOCK PASS SS   insertion 295.2 ps, skew 74.3 ps without derates (98.7 with them)
   CLOCK PASS TT   insertion 230.1 ps, skew 61.1 ps
   CLOCK PASS FF   insertion 196.0 ps, skew 56.1 ps
   clk_cfg         insertion 60.2, 46.3, 38.7 ps; skew 4.9, 4.1, 3.6 ps at SS, TT, FF
   placed cells 87643 (planned about 86000, at most 94600 accepted); SLVT 17.0% (limit 32%); CELLS PASS
   check_floorplan: clean

Hand-off views
--------------

The views were written from ``one_trim`` with ``scripts/handoff_views.tcl`` (one session a
corner, three threads, 320 s) and read back with ``scripts/check_views.py`` (three threads,
387 s): ``VIEWS PASS``. The LEF is 238.687 by 150.679 um with 820 pins, as the database; every
model arc at SS, TT and FF is within 0.0002 ps of flat timing of the same corner (518 setup,
512 hold, 1,114 clock-to-output and 8 clock-tree values a corner); each SPEF holds the
netlist's 88,722 nets. ``scripts/view_figures.py`` gives:

.. code-block:: text

   Setup at the inputs, ps: interface, clock, SS, TT, FF, worst port at SS
     Vertex and face links, clk, 37.2, 0.8, -17.2, fl_valid
     Primitive link, clk, -26.6, -27.4, -26.9, pr_credit[1]
     Configuration port, clk_cfg, 81.1, 46.5, 30.8, cfg_wdata[16]
     Scan chains 0 to 6, clk, -81.8, -72.7, -60.8, scan_in[6]
     Scan chain 7, clk_cfg, 30.6, 15.9, 8.4, scan_in[7]
   Hold at the inputs, ps: interface, clock, SS, TT, FF, worst port at SS
     Vertex and face links, clk, 125.3, 111.3, 103.8, vl_valid
     Primitive link, clk, 62.7, 57.9, 53.9, pr_credit[1]
     Configuration port, clk_cfg, -25.7, -11.6, -0.8, cfg_wdata[2]
     Scan chains 0 to 6, clk, 194.6, 146.6, 124.1, scan_in[4]
     Scan chain 7, clk_cfg, 6.2, 8.5, 11.1, scan_in[7]
   Clock-to-output, ps: interface, clock, SS, TT, FF, worst port at SS
     Vertex and face links, clk, 582.2, 430.4, 344.0, fl_ready
     Primitive link, clk, 656.5, 486.6, 388.1, pr_valid[0]
     Configuration port, clk_cfg, 286.0, 192.3, 138.3, cfg_rdata[20]
     Scan chains 0 to 6, clk, 513.2, 400.6, 333.7, scan_out[0]
     Scan chain 7, clk_cfg, 295.4, 204.4, 152.8, scan_out[7]
   Clock pins: clock-tree arcs, rising, min to max (ps) at SS, TT, FF; capacitance (fF) at SS, TT, FF
     clk: 194.3 to 268.1, 151.0 to 212.0, 126.0 to 182.1; 9.24, 9.34, 9.49
     clk_cfg: 46.4 to 50.9, 36.1 to 40.0, 30.6 to 34.1; 2.86, 2.95, 3.10

Against one-3, the primitive link's input setup fell from +7.9 to -26.6 ps at SS and its
hold rose from 27.5 to 62.7 ps; the integration notes carry one-5's figures.
