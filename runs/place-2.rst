place-2: register file at 12 entries, pipelined lanes
=====================================================

The second placement, at commit 44264b0 (``VRF_ENTRIES`` = 12, AND-OR read mux, lane pick
stage, dispatch allocate stage), through synthesis, scan-flop swap, floorplan and placement
on eight threads. The first attempt stopped in detailed placement (DPL-0036) on five port
buffers of ``pr_data``: the placer keeps cells outside a group off the region's sites, and
the output-register region then covered the whole east strip. The region now ends 6 um
short of the east edge (``PMX_PORT_COLUMN``), and the run completed.

.. image:: place-2.png

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place-1
     - place-2
   * - Synthesized cells
     - 67,666
     - 62,965
   * - Scan flops
     - 9,467
     - 9,692
   * - Standard-cell instances placed, taps included
     - 76,158
     - 74,865
   * - Die
     - 233.5 x 147.4 um
     - 231.7 x 146.3 um
   * - Setup at SS
     - -255.6 ps, -72.6 ns, 691 endpoints
     - -218.5 ps, -21.7 ns, 260 endpoints
   * - Hold at FF
     - -0.7 ps
     - -0.8 ps, 104 endpoints (skid-buffer inputs, before the tree)

Failing setup endpoints at SS by start and end unit::

     161  u_setup -> u_setup
      77  u_cfg -> u_setup
      10  u_lane0 -> u_lane0
       9  u_lane1 -> u_lane1
       3  u_rob -> u_rob

Worst endpoints::

    u_rob.room[0]                 -218.5   from u_rob.room[1]
    u_setup.reciprocal_9[13]      -218.1
    u_lane0.stage1_signs_a[0]      -58.9   from u_lane0.pick_second[2]
    u_lane1.write_data[204]         -9.3

Diagnosis
---------

The lane pick stage removed almost every lane miss (279 endpoints to 19). What is left in
the lanes is the four-operand sum behind each edge sign. The reorder buffer's room is a
recurrence: the room limits the sends, and the sends enter the 10-bit sum that forms the
next room, 33 cells deep with a 118 ps wire across the buffer. Setup still holds the full
products and the configuration decode in front of the snapped deltas.

The register file at 12 entries and the AND-OR read took about 4,700 cells off synthesis,
but new pipeline flops took back about 1,300 placed cells. The count stays about half again
the estimate of 50,000.

Next
----

Commit a9858ce: setup registers the settings decode and splits every long product into
digit products that are summed a stage later; the room is formed for each possible number
of sends and selected by it; the lanes pick x + y and x - y with the face.

Not run
-------

Clock tree, routing and the ``signoff`` layout and timing checks. Global-route congestion
was not measured.
