cts-2: clock tree with the banks on the tree builder's branches
================================================================

The clock tree on place-3's database, with the flow of commit 989134a: BUFx12 tree with
clock wires estimated on M5, the bank clock pins left to the tree builder, and repair
reading the functional constraints. Eight threads, 58 minutes, most of it in repair.

.. image:: cts-2.png

Repair
------

Setup repair resized 4,510 cells and added 681 buffers, and left -143 ps. Hold repair
found 12,456 endpoints under the 20 ps margin and added 13,155 hold buffers::

    [INFO RSZ-0046] Found 12456 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 13155 hold buffers.

Almost all of them are scan inputs. The SDFH hold check on SI has no condition on SE, so it
is timed in the functional mode too, and each stitched link is a flop's output wired to its
neighbor's SI with nothing between.

Timing after repair (``PMX_STAGE=4_cts flow/report_place.tcl``, propagated clocks,
placement parasitics)::

    slow  setup wns   -147.2 ps  tns    -16040.4 ps     483 endpoints
    slow  hold  wns    -47.7 ps  tns     -1389.4 ps     105 endpoints
    fast  hold  wns    -66.3 ps  tns     -7875.7 ps     689 endpoints

     258  u_setup -> u_setup
      89  u_lane1 -> u_lane1
      61  u_lane0 -> u_lane0
      30  u_setup -> u_lane0
      27  u_vrf -> u_setup

The hold misses left are scan inputs in setup (``u_setup.face_id_6[1]/SI``, -66.3 ps),
where neighbors on the chain hang on different stage gates.

Clock tree (``scripts/clock_insertion.tcl`` with ``PMX_SPEF=placement``, before routing)::

    SS: flops 340.2 to 480.4 ps, gates 213.3 to 391.4 ps, banks 380.6 to 457.3 ps
        insertion 480.4 ps (limit 350), skew 267.1 ps (limit 80)
    TT: flops 265.9 to 390.6 ps, gates 173.8 to 310.5 ps, banks 301.2 to 361.3 ps
        insertion 390.6 ps, skew 216.7 ps
    FF: flops 225.0 to 340.3 ps, gates 151.6 to 264.9 ps, banks 255.1 to 307.1 ps
        insertion 340.3 ps, skew 188.7 ps

The tree misses both limits. The skew counts the clock gates' own pins, which lie a gate
delay ahead of the flops behind them, and the flops alone spread over 140 ps at SS.

Next
----

Order the chains by clock-gate branch as well as by place, so that neighbors share a leaf;
and build the tree with the gated branches balanced against the free ones. Neither was tried
in this run.
