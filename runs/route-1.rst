route-1: first complete route and GDS, cts-4's database
=======================================================

Global route, detailed route, fill, final report and GDS of run cts-4's database (RTL
1fb83ff, flow 1f4a512 with ``flow/pre_global_route.tcl`` of commit 120462a), eight threads,
through the ORFS stages ``do-route``, ``do-finish`` and ``do-gds``. The chains of this
database are still stitched by location alone (before commit c62d754).

.. image:: route-1.png

Routing
-------

Global route: no overflow, 761 mm. Its report (both corners in one session, global-route
parasitics): setup WNS -46.4 ps, TNS -2.43 ns.

Detailed route: 2 h 55 min, peak 32 GB. Violations after iterations 0 to 3: 22,982,
3,983, 2,780 and about 1,500; one remained after the 64th and last iteration
(``5_route_drc.rpt``)::

    violation type: Metal Spacing
        srcs: inst:u_rob.g_bank\[3\].u_sram.u_bank net:u_rob.g_bank\[3\].u_sram.read_data\[133\]
        bbox = (172.7150, 107.5320) - (172.7300, 107.5500) on Layer M2

618.7 mm of wire and 842,499 vias. ``check_antennas``: no net or pin violation.

signoff
-------

``signoff run signoff/pmx.toml -D variant=base --out build/signoff/route-1 -j 8 --record``;
the items that failed, from its output::

    FAIL  electrical   10 of 13 items passed
        fail slew/func/SS: 23 pins over; worst _110571_/B 0.3829 ns (at most 0.32)
        fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[1],
             scan_in[5], scan_out[3], scan_out[5], scan_out[6] and 1 more
    FAIL  slack        29 of 36 items passed
        fail setup/func/SS: -0.025642 ns, u_lane0.stage2_half_y[3]$_SDFF_PP0_/QN to
             u_lane0.write_data[203]$_DFF_P_/D; 4 of 23438 endpoints miss, by 0.03785 ns in all
        fail hold/func/FF: -0.031048 ns, u_lane0.g_entry[2].second[19]$_DFF_P_/QN to
             u_lane0.stage1_first_size[4]$_DFF_P_/SI; 926 of 23433 endpoints miss
        (hold/func/SS 249 and hold/func/TT 628 endpoints; shift the same as func)

    FAIL  routing      4 of 5 items passed
        fail rules/Metal_Spacing/M2: 1 ... u_rob.g_bank[3].u_sram.read_data[133] at 172.722 107.541 um
    FAIL  rtl          5 of 6 items passed
        fail registers: 100 of 11447 registers' next states differ from the RTL:
             u_setup.delta_x1_3[0], u_setup.delta_x1_3[10] ... and 95 more
    SIGNOFF FAIL pmx (not signed off): 24 passed; failed: rtl, routing, slack, electrical;
        not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, placement, size, structure, design, grid, equiv, crossings, macros,
parasitics, corners, bench, lvs, coverage, power, gatesim, exceptions, constrained, clocks,
sdc, ir, mutants, drc, goals. Power 38.9 mW; the figures are in ``runs/signoff.csv``
(written by ``--record``); static drop 1.29% (9.0 mV) on the worst supply. The run took 26
minutes.

The rtl failure is not explained yet: equiv proves the final netlist equal to the
synthesized one, so the difference from the RTL lies in synthesis or in the check's reading
of ``u_setup.delta_x1_3``, and was not looked into in this run.

The hold misses are the scan links across clock branches that scripts/hold_links.tcl
found on this database before routing (961 at FF), which run cts-5's chain order removes.
The ECO stage (``flow/eco.tcl``) was started on this database and stopped at its first
report: ``report_worst_slack`` takes no ``-corner`` here (STA-0562). It is fixed and not
run again.

Clock insertion on the routed database
--------------------------------------

``scripts/clock_insertion.tcl`` on ``6_final.odb`` with ``6_final.spef``, one session a
corner, over 11,072 flops, 84 clock gates and the 4 bank clock pins:

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops (ps)
     - Clock gates (ps)
     - Bank pins (ps)
     - Insertion (ps)
     - Skew (ps)
   * - SS
     - 231.7 to 358.7
     - 154.7 to 285.7
     - 266.1 to 331.7
     - 358.7
     - 204.0
   * - TT
     - 186.7 to 281.9
     - 122.9 to 224.5
     - 208.8 to 260.5
     - 281.9
     - 159.1
   * - FF
     - 162.7 to 246.8
     - 105.9 to 192.1
     - 178.2 to 221.8
     - 246.8
     - 140.8

Routed and extracted, the tree is 108 ps shorter at SS than the placement estimate of run
cts-4 (466.3 ps). Insertion misses its limit at SS only, by 8.7 ps. Skew misses at every
corner: the earliest sink is always a clock gate (``u_lane0.u_stage2_gate.u_icg``), and the
flops alone spread over 127 ps at SS.
