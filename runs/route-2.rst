route-2: cts-5's database routed clean, and the ECO stage's first full attempt
=============================================================================

Detailed route, fill, final report and GDS of run cts-5's database (RTL 1fb83ff, flow
c62d754, chains by clock branch), eight threads, then the ECO stage of commit 95c2ead
(``make eco FLOW_VARIANT=gs``) and a complete ``signoff`` run.

.. image:: route-2.png

Routing
-------

Global route (run cts-5): no overflow, 781.7 mm. Detailed route: 3 h 30 min, peak 31.4 GB,
with a clock-tree run and two sign-off tools alongside. No violation was left after the
seventh iteration, and ``5_route_drc.rpt`` is empty. 638.6 mm of wire, 854,734 vias;
``check_antennas`` finds no violation.

signoff
-------

``signoff run signoff/pmx.toml -D variant=gs --out build/signoff/route-2 -j 12 --record``.
From its output::

    OPEN  slack
        fail setup/func/SS: -0.044221 ns, u_lane0.stage2_half_y[3]$_SDFF_PP0_/QN to
             u_lane0.write_data[203]$_DFF_P_/D; 17 of 23438 endpoints miss, by 0.2132 ns in all
        fail hold/func/FF: -0.0171 ns, scan_in[2] to u_link_in.g_beat_entry[0].vertex[106]$_DFF_P_/SI;
             16 of 23433 endpoints miss (3 at TT, 2 at SS; shift the same)
    OPEN  electrical
        fail slew/func/SS: 18 pins over; worst place11379/A 0.3405 ns (at most 0.32)
        fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[1],
             scan_in[3], scan_in[6], scan_out[1], scan_out[7]
    OPEN  clocks
        fail slew/func/TT: 69.731 ps (at most 60), u_setup.seed_10[0]$_DFF_P_/CLK; 29 of 11150 pins over
    OPEN  rtl
        fail registers: 100 of 11446 registers' next states differ from the RTL: u_setup.delta_x1_3[0] ...
    SIGNOFF OPEN pmx (not signed off): 24 passed; open: rtl, slack, clocks, electrical;
        not applicable: frozen, antenna, rebuilt, levels, faults, record

Compared with route-1, routing is now clean and hold at FF falls from 926 endpoints to 16,
which are scan inputs fed from ``scan_in`` ports and a few chain links. Setup is worse (-44.2
against -25.6 ps) on the same lane-0 write-data paths. The clock-pin slew at TT is a new miss.
It is judged on the leaf nets of the register branches. Every failing item is in
``signoff/pending``, so the verdict is OPEN. Power is 38.8 mW and the static drop 1.63%
(11.4 mV) on the worst supply. The figures are in ``runs/signoff.csv``, written by
``--record``. The run took 32 minutes.

Clock insertion (``scripts/clock_insertion.tcl``, routed, one session a corner): 364.3 ps and
211.9 ps of skew at SS, 288.1 and 167.6 at TT, 248.0 and 144.5 at FF. The earliest sink is a
clock gate at every corner, as in route-1.

rtl
---

The 100 differing registers are the same as in route-1. They were traced to the check.
Synthesis merged ``u_setup.snap_half[0..5]`` into ``snap_step[1..6]`` and ``snap_step[7]`` into
``snap_half[6]``, since their next states are equal. The check compares the four snapped deltas
from start states in which those partners differ, and such states never occur, because every one of
these registers is loaded from ``config_snap_bits`` on every clock. The check was run on the
synthesized netlist alone and on reductions of the RTL, each synthesized with the flow's settings:

.. list-table::
   :header-rows: 1

   * - Design
     - rtl check
   * - synthesized netlist of the whole block, with ``snap_half`` and ``snap_low_mask`` narrowed to seven bits
     - 100 registers differ
   * - ``pmx_setup`` alone, snap settings from ports
     - pass
   * - ``pmx_cfg`` with the snap and delta stage and the stage-4 area products
     - the same 100 registers differ
   * - the same, with ``snap_half`` a wire from ``snap_step``
     - pass

The reductions were scratch work and are not kept. ``scripts/register_cones.py`` (``make
register-cones``) now stands in for this item. It cuts the input cones of the four delta vectors
from the synthesized netlist at its flops, finds the merged registers by function and proves
them by induction, and proves every bit's next state equal to the RTL's. On route-1's
netlist it printed ``CONES PASS`` in 21 minutes. With one XOR2 at ``delta_x1_3[0]`` turned into an
XNOR2 (``make register-cones-bad``) it printed ``CONES FAIL: u_setup.delta_x1_3 differs in bits
0``. It checks only these four vectors. Registers of the same name are taken as equal, and
merged registers are taken as equal once loaded, not from reset. ``equiv`` proves the final netlist equal to the
synthesized one. The RTL is unchanged.

ECO stage
---------

``flow/eco.tcl`` on the routed database, eight threads. Before the ECO, with its own
extraction: setup WNS -44.2 ps (TNS -213.2 ps), hold WNS -12.8 ps. It buffered 11 scan
ports and repaired 37 slew nets (45 buffers, 13 resized), and setup repair took the 17
endpoints to +2.3 ps with six Vt swaps. Hold repair added 34 buffers, and a second slew repair
found 4 more nets. The wires of 136 nets were destroyed.

Its detailed route then routed the whole block again rather than the 136 nets: track
assignment laid 365,851 vertical wires, iteration 0 read 1,066,310 violations at 30% after
14 minutes, and the process held 34.5 GB. It was stopped there, so the ECO stage has no
routed result, and none of its repairs reached the GDS. The guides that ``global_route
-end_incremental`` leaves cover every net (799,492 guides read), which is the likely cause.
It was not examined further.

Scan shift
----------

``scripts/scan_shift.py`` on the final netlist (``6_final.v``), two threads::

    scan shift: PASS, 8 chains, 11150 flops, 3228 cycles
