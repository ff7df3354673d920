place-4: lane sum stage, nibble slope products, sized scan flops
=================================================================

The RTL of commit 1fb83ff (a sum stage after the lanes' pick, the slope product in 32 x 4
digits, latency 24) with the flow of commit 6f026a8: scan flops free for the resizer, scan_en
left free in the flow, and a tree built with ``-balance_levels`` on SLVT BUFx12 buffers.
Eight threads. Global placement took 28 minutes and the tree with its repair 20.

.. image:: place-4.png

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place-3 and cts-2
     - place-4
   * - Scan flops
     - 10,541
     - 11,150
   * - Placed cells (``scripts/check_cells.tcl``)
     - 72,082
     - 71,414
   * - SLVT share
     - 10.7%
     - 10.0%
   * - Setup at SS, placement
     - -212.9 ps, 510 endpoints
     - -176.3 ps, 8,202 endpoints
   * - Setup at SS after the tree and repair
     - -147.2 ps, 483 endpoints
     - -152.2 ps, 7,353 endpoints
   * - Hold at FF after the tree and repair
     - -66.3 ps, 689 endpoints
     - -95.5 ps, 789 endpoints
   * - Clock insertion and skew at SS
     - 480.4 ps, 267.1 ps
     - 468.3 ps, 293.1 ps

Diagnosis
---------

The lanes' pick paths are gone from the list. The worst path is still the slope product,
now a 32 x 4 digit, which synthesis built as an array 33 cells deep::

    u_setup.reciprocal_11[10]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)     94.5
    ...  33 cells, MAJx2, AO21x1, XNOR2x2 ...
    u_setup.slope_digit_12[2][35]$_DFF_P_/D                      1108.8
    slack (VIOLATED)                                             -176.3

Most failing endpoints start at ``scan_en``. With the enable free, the flow timed it at the
1 GHz budget of half a period, and its 11,000 pins took four buffer levels::

    500.0  500.0 v input external delay
    ...    1044.1 v u_setup.offset_factor[9]$_DFF_P_/SE
    slack (VIOLATED)                                             -161.3

Setup repair after the tree then spent itself on those endpoints (10,675 violators at its
start) and left the logic paths as they were. signoff times ``scan_en`` in neither mode,
since both hold it by case analysis, and the test controller changes it at the 10 ns shift
period.

The tree was no better. Ahead of every free flop the tree builder put six delay buffers,
about 120 ps, to match the branches behind the RVT ICGx2 clock gates::

    wire23011/Y (BUFx12f_ASAP7_75t_SL)          44.8
    delaybuf_38_clk/Y ... delaybuf_43_clk/Y     168.8
    clkbuf_leaf_72_clk_regs/Y                   341.4

Level balancing spread the flops over 184 ps (284 to 468 ps) against 140 ps in cts-2.
Hold repair added 13,255 buffers, almost all on scan inputs.

Next
----

Synthesis with ``-booth``, ``scan_en`` timed at the 10 ns shift period in the flow, SLVT
ICGx4 gates swapped in before the tree, and level balancing off (commit cf52017).
