place-3: pipelined setup, scan chains stitched
==============================================

The RTL of commit a9858ce (setup in 15 stages, carry-select room, picked edge sums) with the
flow of commit 3736b6d: scan chains stitched after global placement, and the output-register
region removed before legalization. Eight threads.

.. image:: place-3.png

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place-2
     - place-3
   * - Scan flops
     - 9,692
     - 10,541
   * - Placed cells, taps, fill and ties left out (``scripts/check_cells.tcl``)
     - not measured
     - 72,082
   * - SLVT share
     - not measured
     - 10.7%
   * - Die
     - 231.7 x 146.3 um
     - 234.4 x 148.0 um
   * - Utilization at the floorplan, after the swap
     - 48.1%
     - 48.5%
   * - Setup at SS
     - -218.5 ps, -21.7 ns, 260 endpoints
     - -212.9 ps, -22.1 ns, 510 endpoints
   * - Hold at FF
     - -0.8 ps
     - -7.8 ps, 48 endpoints (before the tree)

Failing setup endpoints at SS by start and end unit::

     301  u_setup -> u_setup
      85  u_lane0 -> u_lane0
      41  u_lane1 -> u_lane1
      34  u_setup -> u_lane0
      26  u_setup -> u_lane1
      20  u_vrf -> u_setup
       3  u_rob -> u_rob

Scan chains (``flow/scan_stitch.tcl``)::

    chains 0 to 6 on clk: 1,494 to 1,495 flops each, 2.3 to 4.2 mm flop to flop
    chain 7 on clk_cfg:   78 flops, 0.13 mm
    10,541 scan flops in 8 chains, 19.8 mm flop to flop

Checks on this database: the floorplan and chain check passes every item, the shift
simulation of its netlist passes on all eight chains (3,054 cycles), ``signoff`` crossings
passes with the entries in the configuration, and the early run passes lock, placement,
exceptions, constrained and sdc.

Diagnosis
---------

The estimate before timing repair is no better than place-2. The worst paths now run
through the slope digit products of setup (``reciprocal_11`` to ``slope_high_12``, 24
cells, with a 127 ps clock-to-output from a weak scan flop into 13.5 fF) and through the
lanes' new pick stage, where the vertex sums follow the eight-way queue select in the
same cycle (``pick_second_difference``, -156 ps). The setup products met 941 ps after
synthesis alone; placement adds the flop loads and wires that synthesis did not see.

Next
----

Register the queue select before the vertex sums in the lanes, split the slope digit sums
once more, and size the flops that drive the product trees before placement. These are
RTL changes for the next pass and were not made in this run.
