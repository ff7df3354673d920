one-3: the one flow from an empty build folder, SIGNOFF FAIL on four V1 markers
==============================================================================

``make signoff PMX_FLOW=one FLOW_VARIANT=one NUM_CORES=12 SIGNOFF_FLAGS=--record`` from an
empty ``build/`` with the flow of commit 6b47411, started at 10:09 (UTC). The clock-tree stage
stopped on EST-0104 (the leaf swaps left parasitics pending), commit 03631f5 estimates them
again after the swaps, and the same command resumed at the clock-tree stage at 10:36, with the
stamps of synthesis, floorplan and placement kept (their inputs did not change). The sign-off
gave **SIGNOFF FAIL**: 27 checks pass, and drc fails on four markers of one rule (V1.S.2).
It is the first complete sign-off of RTL 67bd553 and the first of the one flow.

.. image:: one-3.png

The picture is the clock trim's database (``one_trim``), colored by unit from the size table's
attribution: setup blue, lane 0 bluish green, lane 1 sky blue, vertex and face links orange,
register file vermilion, reorder buffer yellow, dispatch reddish purple, configuration grey,
hold buffers wine, clock tree black, other buffers indigo, banks light grey.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Done
     - Minutes
     - Figures
   * - synthesis
     - 10:11:40
     - 2
     - 73,616 cells
   * - floorplan and scan swap
     - 10:14:14
     - 3
     -
   * - placement and scan stitching
     - 10:26:46
     - 12
     -
   * - clock tree, balancing and repair (second start)
     - 10:43:47
     - 7
     - 704 gates; leaf arrivals 225.4-311.5 ps, after 49 swaps 237.0-311.5 ps (5% derates,
       placement estimates); setup repaired to +10.0 (10 ps margin); 10,915 hold buffers
   * - global route, repair, port buffers
     - 10:55:54
     - 12
     - no overflow; setup +10.1 and hold +10.0 (10 ps margins); 348 hold buffers; eight
       scan-out ports buffered
   * - detailed route, fill
     - 11:35:01
     - 39
     - 21,356 violations after the first pass, 0 after the last
   * - timing stage (no wire changed)
     - 11:37:24
     - 2
     - before: setup +26.0, hold +3.4 ps (ECO timer); 0 setup swaps, 1 slew driver to SLVT, 0
       hold swaps
   * - clock trim (no wire changed), fill, final report, GDS
     - 11:46:22
     - 9
     - late arrivals 217.6-296.6 ps, after 4 swaps 226.9-296.5 (spread 79.0 to 69.6); setup
       +25.9, hold +5.8 ps
   * - ``signoff`` and the own scripts
     - see below
     - 16 (``signoff``)
     -

From the empty folder to the database that the sign-off judges took 1 hour 37 minutes of
stages, against 5 hours 7 minutes for the chain in run rebuild-1. The detailed route is the
only one: no stage after it routes a wire.

Sign-off
--------

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 762 s
           fail rule/V1.S.2: 4 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (11.55, 60.11) in pmx, (16.91, 62.81) in pmx, (52.01, 104.93) in pmx and 1 more; stock blocks have none
   PASS  rtl          7 of 7 items passed, 949 s
   SIGNOFF FAIL pmx (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passes, among them slack (36 of 36), clocks (16 of 16), electrical (13 of
13, with port_buffers), equiv, gatesim, lvs, ir, routing and rtl (10,985 of 11,453 registers
proved, 0 differences in 64 random runs), the first rtl pass on a final netlist of this RTL.

.. list-table:: Against route-8, the last complete sign-off of the chain
   :header-rows: 1

   * - Figure
     - route-8 (chain)
     - one-3 (one flow)
   * - Setup, SS
     - +6.5 ps
     - +25.9 ps, ``u_setup.reciprocal_11[12]`` to ``u_setup.slope_digit_12[3][31]/D``
   * - Hold, FF (TT, SS)
     - +6.0 ps (+15.6, +23.1)
     - +5.6 ps, ``scan_in[3]`` to ``u_lane1.g_entry[5].second[50]/SI`` (+14.7, +18.3)
   * - Insertion, skew at SS (``scripts/clock_insertion.tcl``)
     - 305.2, 75.5 ps
     - 296.5, 73.4 ps
   * - Insertion, skew at TT; FF
     - 243.0, 65.3; 210.5, 63.4 ps
     - 231.7, 60.1; 197.3, 55.1 ps
   * - Clock-pin slew at TT; port skew at SS
     - 49.7 ps; 31.8 ps
     - 48.6 ps; 32.7 ps
   * - Worst slew; capacitance
     - 293.1 ps at SS; met
     - 299.2 ps at SS; 19.35 of 23.04 fF
   * - Static drop (VDD, VSS)
     - 2.41% (VSS)
     - 1.60%, 0.67%
   * - Power on the workload, TT
     - 41.1 mW
     - 42.8 mW
   * - Wire, placed cells, cell area
     - 639.1 mm, 86,071, 11,716 um2
     - 614.3 mm, 87,655, 11,945 um2
   * - Die
     - 35,767.1 um2
     - 35,965.1 um2 (goal at most 36,000)
   * - drc
     - pass, 77 windows
     - 4 markers of V1.S.2, 77 windows

Cause of the drc miss
---------------------

Every one of the four V1.S.2 markers lies on a clock gate, ``ICGx8DC_ASAP7_75t_SL``, against
a neighbor (read from the trim's database: the cells whose outline lies within 100 nm of the
marker):

.. code-block:: text

   (11.55, 60.11)   load_slew11959 (BUFx3) and u_vrf.g_entry[10].u_gate.u_icg
   (16.91, 62.81)   u_vrf.g_entry[2].u_gate.u_icg and u_vrf.g_entry[4].u_gate.u_icg
   (52.01, 104.93)  u_lane1.g_entry[0].u_operands_gate.u_icg_clone_4, clkbuf_leaf_160_clk, u_lane1.g_entry[6].second[71]
   (99.03, 32.03)   u_setup.g_stage_gate[7].u_gate.u_icg_clone_4 and _102420_ (AND2x2)

The router put a via on a gate's pin and one on its neighbor's pin closer corner to corner than
the deck allows; the router's rules do not hold that spacing. The fix belongs where the gates
are placed: a site of padding on each side of every ``ICGx8DC`` in each legalization after the
gates are swapped and cloned (clock-tree stage, global-route repair), so that no pin of a gate
lies next to a neighbor's. It has not run yet. The chain's fixing round moved such cells by one
site after routing and routed the block again; the one flow has no such stage.

Own scripts
-----------

Each ran inside ``make signoff`` on ``one_trim``, and each passed (the target's status is the
sign-off's FAIL):

.. code-block:: text

   XCHECK PASS                       (four-state reset check; xcheck-bad fails as it must)
   scan shift: PASS, 8 chains, 11150 flops, 3228 cycles
   CLOCK PASS SS   insertion 296.5 ps, skew 73.4 ps without derates (98.0 with them)
   CLOCK PASS TT   insertion 231.7 ps, skew 60.1 ps (79.1)
   CLOCK PASS FF   insertion 197.3 ps, skew 55.1 ps (71.1)
   clk_cfg         insertion 60.2, 46.4, 38.8 ps; skew 5.1, 4.2, 3.8 ps at SS, TT, FF
   placed cells 87653 (planned about 86000, at most 94600 accepted); SLVT 17.0% (limit 32%); CELLS PASS
   check_floorplan: clean

Hand-off views
--------------

The views were written from ``one_trim`` with the script of ``make views``
(``scripts/handoff_views.tcl``, one session a corner, three threads) and read back with the
script of ``make views-check`` (``scripts/check_views.py``, three threads, 8 minutes):
``VIEWS PASS``. The LEF is 238.687 by 150.679 um at origin (0, 0), with 820 pins as the database;
every model arc at SS, TT and FF is within 0.0002 ps of flat timing of the same corner (518 setup,
512 hold, 1,114 clock-to-output and 8 clock-tree values a corner); the SPEF holds the netlist's
88,731 nets. ``scripts/view_figures.py build/views`` gives the port figures of the models:

.. code-block:: text

   Setup at the inputs, ps: interface, clock, SS, TT, FF, worst port at SS
     Vertex and face links, clk, 31.0, -4.0, -21.3, fl_valid
     Primitive link, clk, 7.9, 4.7, 2.0, pr_credit[0]
     Configuration port, clk_cfg, 80.8, 46.2, 30.6, cfg_wdata[16]
     Scan chains 0 to 6, clk, -83.5, -68.3, -56.5, scan_in[0]
     Scan chain 7, clk_cfg, 30.0, 15.6, 8.3, scan_in[7]
   Hold at the inputs, ps: interface, clock, SS, TT, FF, worst port at SS
     Vertex and face links, clk, 127.0, 114.3, 107.9, vl_valid
     Primitive link, clk, 27.5, 25.6, 29.5, pr_credit[1]
     Configuration port, clk_cfg, -26.5, -12.2, -1.3, cfg_wdata[2]
     Scan chains 0 to 6, clk, 193.3, 145.1, 123.3, scan_in[4]
     Scan chain 7, clk_cfg, 6.5, 8.8, 11.2, scan_in[7]
   Clock-to-output, ps: interface, clock, SS, TT, FF, worst port at SS
     Vertex and face links, clk, 584.2, 432.9, 346.8, fl_ready
     Primitive link, clk, 671.4, 497.1, 397.1, pr_valid[0]
     Configuration port, clk_cfg, 288.0, 193.6, 139.1, cfg_rdata[20]
     Scan chains 0 to 6, clk, 516.7, 403.9, 336.8, scan_out[0]
     Scan chain 7, clk_cfg, 295.4, 204.5, 152.9, scan_out[7]
   Clock pins: clock-tree arcs, rising, min to max (ps) at SS, TT, FF; capacitance (fF) at SS, TT, FF
     clk: 195.8 to 269.1, 153.2 to 213.2, 128.1 to 183.2; 10.49, 10.59, 10.74
     clk_cfg: 46.3 to 51.0, 36.1 to 40.1, 30.6 to 34.2; 2.78, 2.87, 3.02

The script reproduces the integration notes' route-8 tables from route-8's views. The views
are of a database that is not signed off (drc), and release 1.0 is not made.

Next
----

Padding of one site on each side of every clock gate (``flow/pre_cts.tcl`` and
``flow/pre_global_route.tcl``, one flow only), run in a scratch build at twelve threads on this
build's placed database through the clock-tree and global-route stages: no gate side lies
closer than one site to a neighbor after either stage (656 of the 1,408 sides did after this
run's clock-tree stage); the global route has no overflow, and its repair ends at +10.1 ps of
setup and +10.1 ps of hold (10 ps margins), with 359 hold buffers. It has not been through a
detailed route or a sign-off.
