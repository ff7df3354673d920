place-6: ABC area script
=========================

The RTL of commit 1fb83ff with the flow of commit 1f4a512: synthesis with ABC's area script
(``ABC_AREA = 1``) and ``-booth``, otherwise as place-5. Fourteen threads; global placement
took 12 minutes.

.. image:: place-6.png

Synthesis alone
---------------

Both netlists of the same RTL, timed at SS without wires, with the functional constraints
(``report_worst_slack`` in OpenSTA on ``1_2_yosys.v``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Speed script (place-5)
     - Area script (place-6)
   * - Worst setup slack
     - -40.9 ps (``u_setup.delta_y1_3``)
     - +197.3 ps
   * - Cells
     - 68,271
     - 72,049
   * - Area with the banks
     - 15,366 um2
     - 15,463 um2
   * - SLVT share of cells
     - 19.2%
     - 23.7%

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place-5
     - place-6
   * - Standard-cell area after the scan swap
     - 10,109.2 um2
     - 10,206.0 um2
   * - Placed cells (``scripts/check_cells.tcl``)
     - 73,670
     - 73,544
   * - SLVT share
     - 11.8%
     - 20.3%
   * - Setup at SS
     - -192.8 ps, -17.3 ns, 364 endpoints
     - -177.0 ps, -1.8 ns, 19 endpoints
   * - Hold at FF
     - -7.3 ps
     - -0.8 ps, 44 endpoints

All 19 failing endpoints are slope digits in setup. The worst path is short in cells but
badly loaded, since placement repairs only slew and capacitance::

    u_setup.reciprocal_11[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)   25.8 fF   167.1
    _087917_/Y (INVx1_ASAP7_75t_R)                              11.7 fF    80.5
    _088412_/Y (OA21x2_ASAP7_75t_SL)                            11.8 fF    44.3
    u_setup.slope_digit_12[0][28]$_DFF_P_/D                             1107.9
    slack (VIOLATED)                                                    -177.0

On this database ``scripts/check_floorplan.tcl`` is clean (eight chains, synchronizers in
order), and the early ``signoff`` run passes lock, placement, constrained, exceptions and sdc.
Not run on it: the clock tree and its timing repair, which is where such loads
get buffered and the drivers sized, and the chain and shift checks.

Next
----

The clock tree and repair on this database, judged against about -50 ps at SS, then the
route once timing is near met.
