place-5: booth multipliers, scan_en at the shift period
=========================================================

The RTL of commit 1fb83ff with the flow of commit cf52017: synthesis with ``-booth``, the
flow timing ``scan_en`` at the 10 ns shift period, and level balancing off. Eight threads.

.. image:: place-5.png

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place-4
     - place-5
   * - Cells after synthesis
     - 64,642 (the same RTL and settings, rerun without ``-booth``)
     - 68,271
   * - Standard-cell area after the scan swap
     - 9,811.0 um2
     - 10,109.2 um2
   * - Placed cells (``scripts/check_cells.tcl``)
     - 71,414
     - 73,670
   * - SLVT share
     - 10.0%
     - 11.8%
   * - Setup at SS, placement
     - -176.3 ps, -394.8 ns, 8,202 endpoints
     - -192.8 ps, -17.3 ns, 364 endpoints
   * - Hold at FF, placement
     - -4.6 ps
     - -7.3 ps

Diagnosis
---------

With ``scan_en`` timed at its own period, every failing endpoint is in setup, and the lanes
are clean. The worst path is still the slope digit, now a Booth product that is again about
30 cells deep::

    u_setup.reciprocal_11[4]$_DFF_P_/QN (SDFHx3_ASAP7_75t_R)     135.9
    ...  29 cells ...
    u_setup.slope_digit_12[1][34]$_DFF_P_/D
    slack (VIOLATED)                                             -192.8

Worst setup groups by start and end register (``report_checks`` on the placed database)::

     31   -192.8  u_setup.reciprocal_11 -> u_setup.slope_digit_12
      9   -154.5  u_setup.seed_8 -> u_setup.newton_error_9
      8   -147.3  u_setup.snap_enable -> u_setup.delta_y2_3
     10   -110.1  u_setup.area_first_digit_4 -> u_setup.area_first_5
      8    -96.6  u_setup.slope_15 -> u_setup.factor_high_16

The depth comes from ABC, which maps each cone to the delay target that it is given, the
full 1,000 ps, with no allowance for the flops, the wires or the 30 ps of uncertainty.

Next
----

An ABC delay target of 700 ps was tried (commit 4c17c9b) and left the netlist exactly as it was
(the same 15,366 um2 and cell count after synthesis), since the speed script does not use the
target, so it was taken out again. The clock tree and
the route of this database go on as the first full pass.
