place-1: first placement of the full design
===========================================

The first run of the whole RTL through synthesis, scan-flop swap, floorplan, power
grid and placement, at commit a93ccce with ``VRF_ENTRIES`` = 16 (``make place``,
eight threads).

.. image:: place-1.png

Cells are colored by unit: link input orange, register file red-orange, setup blue,
lanes green and light blue, reorder buffer yellow, configuration gray. Cells whose
names lost their unit in flat synthesis are dark gray.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Synthesized cells
     - 67,666 (14,952 um2)
   * - Placed cells, taps and fill left out
     - 76,158
   * - SLVT share of placed cells
     - 12.2%
   * - Die, core
     - 233.5 x 147.4 um, 229.4 x 143.1 um
   * - Utilization at the floorplan, after the scan swap
     - 48.3%
   * - Setup at SS
     - WNS -255.6 ps, TNS -72.6 ns, 691 failing endpoints
   * - Hold at FF
     - WNS -0.7 ps, 40 endpoints (input ports into the skid buffers, before the tree)

Failing setup endpoints at SS by start and end unit (``flow/report_place.tcl``)::

     192  u_setup -> u_setup
     170  u_lane0 -> u_lane0
     109  u_lane1 -> u_lane1
      84  u_setup -> u_lane0
      66  u_cfg -> u_setup
      54  u_setup -> u_lane1
       7  u_link_in -> u_link_in
       4  u_vrf -> u_setup
       3  u_cfg -> u_rob

Worst endpoints::

    u_rob.room[0]                          -255.58
    u_setup.numerator_y_right_5[31]        -237.08
    u_setup.slope_product_10[40]           -225.96
    u_setup.bias_value[23]                 -219.82
    u_lane1.stage1_first_z[20]             -215.92

Diagnosis
---------

The worst path runs from ``CREDIT_LIMIT`` through the limit minus the outstanding
count and a comparison chain into the reorder buffer's room flag, 29 cells deep. The
setup misses lie on the 16 x 16 numerator products, the slope product and the bias
sum, each a full multiply or wide add in one cycle. In the lanes the bias join adds a
25-bit bias to a 24-bit depth and saturates in the same cycle as the select of the
operand. Paths from the configuration registers into setup carry the snap decode in
front of the delta adders.

The placed count of 76,158 cells is about half again the estimate of 50,000. The
register file's read muxes take about 16,000 cells at 16 entries (about 23 cells a
bit, since ASAP7 has no two-input mux cell in use here), and setup takes about 31,000.

Next
----

Move the credit comparison a cycle earlier (the limit and the count are both
registered), register local copies of the configuration decode in setup, split the
numerator and slope products across two cycles within the nine spare cycles of the
latency budget, and pipeline the lane bias join. Set ``VRF_ENTRIES`` to 12, the
smallest accepted size, and change the read mux to a decoded AND-OR form, to bring
the count toward 50,000.

Not run
-------

Clock tree, routing and every ``signoff`` layout and timing check. Global-route
congestion was not measured in this run.
