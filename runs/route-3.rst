route-3: the one-tree flow from an empty build to GDS
=====================================================

The flow of commit 27ceba8 (RTL 1fb83ff) built from an empty ``build/`` with ``make final
FLOW_VARIANT=tree NUM_CORES=12``, twelve threads, then a ``signoff`` run of the routed
database at four jobs (``--out build/signoff/route-3``, not recorded).

.. image:: route-3.png

Run time
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 2
   * - floorplan, grid
     - 2
   * - placement, chains, repair
     - 13
   * - tree and repair
     - 5
   * - global route
     - 7
   * - detailed route
     - 34
   * - fill, final report, GDS
     - 7

The whole build took 72 minutes. Detailed routing peaked at 32.5 GB. Its violations after
iterations 0 to 5 were 22,769, 4,044, 3,098, 148, 11 and 0, with 641.6 mm of wire and 849,609
vias.

Clock tree
----------

``scripts/clock_insertion.tcl`` on the routed database and its extracted parasitics, one
session a corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Earliest sink
   * - SS
     - 295.9
     - 124.6
     - a gate of ``u_setup.g_stage_gate[4]``
   * - TT
     - 241.6
     - 107.3
     - the same gate
   * - FF
     - 218.0
     - 103.7
     - the same gate

Against route-2 (364.3 and 211.9 ps at SS), the one tree meets the insertion limit at every
corner, and skew falls by 87 ps. It still misses the 80 ps limit. Run cts-8 traces the rest.

signoff
-------

``signoff run signoff/pmx.toml -D variant=tree --out build/signoff/route-3 -j 4``::

    OPEN  slack
        fail setup/func/SS: -0.028185 ns, u_setup.seed_8[13]$_DFF_P_/QN to
             u_setup.newton_error_9[8]$_DFF_P_/D; 13 of 23806 endpoints miss, by 0.1252 ns in all
        fail hold/func/FF: -0.03475 ns, u_lane0.stage1_second_xy[4]$_DFF_P_/QN to
             u_lane0.stage1_second_xy[7]$_DFF_P_/SI; 134 of 23801 endpoints miss (43 at TT, 8 at SS)
    OPEN  electrical
        fail slew/func/SS: 748 pins over; worst u_lane0.u_sum_gate.u_icg_clone_3/ENA 0.7146 ns
        fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[1],
             scan_in[6], scan_out[0], scan_out[1], scan_out[7]
    OPEN  clocks
        fail slew/func/TT: 69.605 ps (at most 60), u_setup.face_id_10[2]$_DFF_P_/CLK; 20 of 11150 pins over
    FAIL  drc
        fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances' at
             (24.04, 118.97) in pmx; stock blocks have none
    FAIL  record
        fail power_mw: 40.274, recorded as 38.802 (within 0.776)
    SIGNOFF FAIL pmx (not signed off): 23 passed; failed: drc, record;
        open: rtl, slack, clocks, electrical

The slew misses are new. Cloning the gates before the tree connects every clone to its gate's
enable and to ``scan_en``, and nothing repaired those nets afterwards, so the enables of the
``u_lane0`` sum gates reach 0.71 ns at SS. The flow of commit 5f3363f repairs them after the
tree. The twenty clock pins over 60 ps belong to three ``u_setup`` gates whose 20 to 23 flops
spread over up to 94 um, which the same commit bounds. The drc item read 77 of the die's 384
windows and found one via spacing fault that the router's own check does not see. The record
item fails because power is 1.5 mW above route-2's recorded figure. The rtl item fails on the same 100
registers as before, with ``signoff`` 1.6d.

The database was not repaired by an ECO before this run. Setup, hold and the port buffers are
the ECO stage's work.

ECO
---

The ECO stage of commit 5f3363f, with the extraction in a session of its own, ran on this
database twice and was stopped both times in detailed routing. The first run was killed by
the kernel out of memory (31.8 GB) while the ``signoff`` run above was still going. On
extracted parasitics the stage found setup at -28.2 ps and hold at -34.8 ps. It buffered ten
scan ports and 82 slew nets (147 buffers), took setup to +0.06 ps with 19 cells resized and
hold to its 5 ps margin with 368 buffers on 241 endpoints, and destroyed the wires of 555 nets.

The router then kept the rest of the block. Iteration 0 ran in the incremental mode and
reported 1,245 violations at 30%, against more than a million in route-2's attempt, which
points to the extraction in the same session as the cause of that whole-block reroute. Each attempt stopped at about 80% of iteration 0 with
``DRT-1231`` on a scan pin of a flop next to a new cell (``u_lane0.g_entry[5].first[41]/SE``,
then ``u_setup.snap_carry_mask[2]/SI`` and ``u_lane0.stage1_third_xy[22]/SE``). Destroying
those nets' wires and routing again in the same session found a new pin each time, at about
seven minutes an attempt, so the run was stopped after the third. The stage now keeps a free
site on each side of every new cell in legalization (525 cells, at most 18.9 um of
displacement in a trial on this database without routing). That did not prevent the stop in
run route-4, so after a first ``DRT-1231`` the stage now routes the whole block again.
