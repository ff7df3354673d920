Runs
====

Each row is one flow run of the full design. Slack is at the slow corner (SS, 0.63 V,
100 C) with estimated placement parasitics, scan flops, 5% derates and 30 ps of setup
uncertainty, from ``flow/report_place.tcl``. Hold is at the fast corner. From cts-5 on,
the script estimates clock wires on M5 after the tree, as the flow does; before, it used the
platform's single figure, and read so, cts-4 gives setup with no failing endpoint and hold
at FF of -33.7 ps on 961 endpoints in place of the row's figures.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 12 10 8 8 10 12

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Placed cells
   * - place-1
     - a93ccce
     - placement
     - -255.6
     - -72.6
     - -0.7
     - not run
     - not run
     - 14,952 (synthesis)
     - 76,158
   * - place-2
     - 44264b0
     - placement
     - -218.5
     - -21.7
     - -0.8
     - not run
     - not run
     - 14,695 (synthesis)
     - 74,865
   * - place-3
     - a9858ce, flow 3736b6d
     - placement, chains stitched
     - -212.9
     - -22.1
     - -7.8
     - not run
     - not run
     - 15,918 (floorplan, after the swap)
     - 72,082
   * - cts-1
     - 3736b6d
     - clock tree and repair
     - -143.1 (repair stopped)
     - not reported
     - -166.7 (bank inputs), 11,712 endpoints
     - not run
     - not run
     - stopped at the buffer limit
     - not reported
   * - cts-2
     - 989134a
     - clock tree and repair
     - -147.2
     - -16.0
     - -66.3 (scan inputs), 689 endpoints
     - not run
     - not run
     - 10,873 standard cells
     - 78,566 instances
   * - grt-1
     - 989134a
     - global route, before its repair
     - -176.9
     - not reported
     - not reported
     - 0
     - not run
     - 10,873 standard cells
     - 78,566 instances
   * - place-4
     - 1fb83ff, flow 6f026a8
     - placement
     - -176.3
     - -394.8
     - -4.6
     - not run
     - not run
     - not reported
     - 71,414
   * - place-4 tree
     - 1fb83ff, flow 6f026a8
     - clock tree and repair
     - -152.2
     - -328.1
     - -95.5 (scan inputs), 789 endpoints
     - not run
     - not run
     - not reported
     - not reported
   * - place-5
     - 1fb83ff, flow cf52017
     - placement
     - -192.8
     - -17.3
     - -7.3
     - not run
     - not run
     - 10,109 (floorplan, after the swap)
     - 73,670
   * - cts-3
     - 1fb83ff, flow 677c25b
     - clock tree and repair
     - -121.0
     - -2.3
     - -68.6 (scan inputs), 888 endpoints
     - not run
     - not run
     - not reported
     - not reported
   * - grt-2
     - 1fb83ff, flow c9ab7e4
     - global route, no repair
     - -141.6
     - -11.5
     - not reported
     - 0
     - not run
     - not reported
     - not reported
   * - place-6
     - 1fb83ff, flow 1f4a512
     - placement
     - -177.0
     - -1.8
     - -0.8
     - not run
     - not run
     - 10,206 (floorplan, after the swap)
     - 73,544
   * - cts-4
     - 1fb83ff, flow 1f4a512
     - clock tree and repair
     - -15.4
     - -0.11
     - -75.7 (scan inputs), 4,605 endpoints
     - not run
     - not run
     - not reported
     - not reported
   * - cts-5
     - 1fb83ff, flow c62d754
     - clock tree and repair, chains by clock branch
     - 0.0 (none failing)
     - 0.0
     - -8.8, 13 endpoints
     - 0 (global route)
     - not run
     - not reported
     - 73,562
   * - route-1
     - 1fb83ff, flow 1f4a512 (cts-4's database)
     - detailed route, GDS, ``signoff`` (extracted)
     - -25.6, 4 endpoints
     - -0.04
     - -31.0 at FF, 926 endpoints
     - 0 (global route)
     - 1 (M2 spacing)
     - 11,757 (``signoff`` cell area)
     - not reported
   * - cts-6
     - 1fb83ff, flow 27ceba8 in a hook (cts-5's placement)
     - clock tree and repair, one tree, gates cloned
     - 0.0 (none failing)
     - 0.0
     - -24.0 at FF, 87 endpoints
     - not run
     - not run
     - not reported
     - not reported
   * - cts-7
     - 1fb83ff, flow 27ceba8
     - clock tree and repair, rebuilt from synthesis
     - 0.0 (none failing)
     - 0.0
     - -47.5 at FF, 178 endpoints
     - not run
     - not run
     - not reported
     - not reported
   * - route-2
     - 1fb83ff, flow c62d754 (cts-5's database)
     - detailed route, GDS, ``signoff`` (extracted)
     - -44.2, 17 endpoints
     - -0.21
     - -17.1 at FF, 16 endpoints
     - 0 (global route)
     - 0
     - see ``runs/signoff.csv``
     - not reported
   * - cts-8
     - 1fb83ff, flow 27ceba8 and trials (route-3's placement)
     - clock tree and repair, seven trials
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not reported
     - not reported
   * - route-3
     - 1fb83ff, flow 27ceba8, from an empty build
     - detailed route, GDS, ``signoff`` (extracted), no ECO
     - -28.2, 13 endpoints
     - -0.13
     - -34.8 at FF, 134 endpoints
     - 0 (global route)
     - 0 (router); 1 via spacing fault (``signoff`` drc)
     - 11,697 (``signoff`` cell area)
     - not reported
   * - route-4
     - 1fb83ff, flow 5f3363f, ECO c569d85 and 9c0e317
     - tree, route, ECO, GDS, ``signoff`` (extracted)
     - -5.7, 2 endpoints
     - -0.01
     - -3.7 at FF, 1 endpoint
     - 0 (global route)
     - 0 (router); 3 via spacing faults (``signoff`` drc)
     - see ``runs/signoff.csv``
     - 85,893
   * - route-5
     - 1fb83ff, flow 5f3363f, ECO rounds be01508 and 08b6b24 (route-4's database)
     - closing ECO, whole-block route, threshold-voltage round, GDS, ``signoff`` (extracted)
     - +5.0
     - 0.0
     - +1.1 at FF
     - 0 (global route)
     - 0 (router); 2 via spacing faults (``signoff`` drc)
     - 11,713 (``signoff`` cell area)
     - 86,034
   * - route-6
     - 1fb83ff, flow 5f3363f, ECO rounds c4f5eb2 (fixing) and the record's commit (second
       threshold-voltage round) on route-5's database
     - fixing ECO, whole-block route, threshold-voltage round, GDS, ``signoff`` (extracted)
     - +9.5
     - 0.0
     - +4.4 at FF
     - 0 (global route)
     - 0 (router); 0 (``signoff`` drc, 77 windows)
     - 11,716 (``signoff`` cell area)
     - 86,070
   * - route-7
     - 1fb83ff, ECO rounds as route-6, slew round of the record's commit on route-6's database
     - slew round (three drivers to their SLVT twins, no wire changed), GDS, ``signoff``
       (extracted)
     - +9.5
     - 0.0
     - +4.4 at FF
     - 0 (global route, route-6)
     - 0 (router, route-6); 0 (``signoff`` drc, 77 windows)
     - 11,716 (``signoff`` cell area)
     - 86,070
   * - route-8
     - 1fb83ff, ECO rounds as route-7, skew rounds 9bab596 on route-7's database, bench
       6879de2
     - skew rounds (one clock-gate buffer and a whole-block route; 34 clock buffers to their LVT
       or RVT twins), GDS, ``signoff`` (extracted)
     - +6.5
     - 0.0
     - +6.0 at FF
     - 0 (global route)
     - 0 (router); 0 (``signoff`` drc, 77 windows)
     - 11,716 (``signoff`` cell area)
     - 86,071
   * - rebuild-1
     - 7418f68, fresh clone, empty ``build/``
     - ``make signoff`` from synthesis through the eight ECO stages and the sign-off; every
       database and netlist byte-equal to route-8's
     - +6.5
     - 0.0
     - +6.0 at FF
     - 0 (global route)
     - 0 (router); 0 (``signoff`` drc, 77 windows)
     - 11,716 (``signoff`` cell area)
     - 86,071
   * - route-9
     - 67bd553 RTL, stages 55187d6 and e0f49c3, working build
     - main flow and the first ECO, closing and threshold-voltage rounds; partial ``signoff``
       (slack, clocks, electrical) on ``depth_vt``; stopped at the start of the fixing round
     - +3.0 (ECO timer); ``signoff`` slack passes
     - 0.0
     - +2.8 (ECO timer); ``signoff`` slack passes
     - 0 (global route)
     - 0 (router); 0 (``signoff`` drc, 77 windows, first ECO and threshold-voltage GDS)
     - not measured
     - 87,323
   * - route-10
     - f6e48fa, empty ``build/``
     - ``make signoff`` of the chain, stopped in the closing round (RSZ-0074 on a held net)
     - -22.1 after the first ECO (ECO timer)
     - not measured
     - +3.9 after the first ECO (ECO timer)
     - 0 (global route)
     - 0 (router); 0 (``signoff`` drc, 77 windows, first ECO GDS)
     - not measured
     - not measured
   * - one-1
     - scratch flow before 6b47411, route-10's placement
     - clock tree and global route of the one flow, the whole tree balanced
     - +10.1 (global-route repair, 10 ps margin)
     - 0.0
     - +10.0 (global-route repair, 10 ps margin)
     - 0
     - not run
     - 18,284 (global route)
     - 87,538
   * - one-2
     - 6b47411 flow, route-10's placement, scratch build
     - clock tree and global route of the one flow, leaf cells of the tree balanced
     - +10.1 (global-route repair, 10 ps margin)
     - 0.0
     - +10.0 (global-route repair, 10 ps margin)
     - 0
     - not run
     - not measured
     - 87,354 before the port buffers
   * - one-3
     - 03631f5 (RTL 67bd553), empty ``build/``
     - ``make signoff PMX_FLOW=one``: main flow, timing stage and clock trim; SIGNOFF FAIL on
       4 V1.S.2 markers, 27 checks pass
     - +25.9 (``signoff``)
     - 0.0
     - +5.6 at FF (``signoff``)
     - 0 (global route)
     - 0 (router); 4 V1.S.2 (``signoff`` drc, 77 windows)
     - 11,945 (``signoff`` cell area)
     - 87,653
   * - one-4
     - 787b642 (RTL 67bd553), empty ``build/``
     - ``make signoff PMX_FLOW=one`` with padded clock gates; SIGNOFF FAIL on 2 V1.S.2 markers
       inside clock gates and 2 hold endpoints at FF, 26 checks pass
     - +19.3 (``signoff``)
     - 0.0
     - -0.2 at FF on 2 endpoints (``signoff``)
     - 0 (global route)
     - 0 (router); 2 V1.S.2 (``signoff`` drc, 77 windows)
     - 11,944 (``signoff`` cell area)
     - 87,645
   * - one-5
     - 4a7bae7 (RTL 67bd553), empty ``build/``
     - ``make signoff PMX_FLOW=one`` with V1 blockages at the clock gates' ``CLK`` stubs and
       launch-flop hold swaps; **SIGNOFF PASS**, 28 checks pass
     - +19.3 (``signoff``)
     - 0.0
     - +4.3 at FF (``signoff``)
     - 0 (global route)
     - 0 (router); pass (``signoff`` drc, 77 windows)
     - 11,944 (``signoff`` cell area)
     - 87,645
   * - rel-1
     - 551792f (RTL 67bd553), fresh clone, empty ``build/``
     - ``make signoff SIGNOFF_FLAGS=--release``: release 1.0, **SIGNOFF PASS** with the
       release bars, every figure equal to one-5's
     - +19.3 (``signoff``)
     - 0.0
     - +4.3 at FF (``signoff``)
     - 0 (global route)
     - 0 (router); pass (``signoff`` drc, 77 windows)
     - 11,944 (``signoff`` cell area)
     - 87,645
