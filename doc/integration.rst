Claystone-PMX integration
=========================

``pmx`` is a hardened partition of the raster engine, placed once in each of the
chip's twelve raster engines. It runs its core on ``clk`` at 1.0 ns and its
configuration port on ``clk_cfg`` at 5.0 ns, and it holds four ``fakeram7_64x256``
banks. The chip places, powers, clocks and times it from its hand-off views, which are
the abstract LEF, the Liberty models for SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C), the netlist, the constraints, the parasitics and the GDS. The behaviour
at the ports is given in the Claystone-PMX interface document, and the design and its
budgets in the Claystone-PMX specification.

Every figure below comes from run one-5, built by ``make signoff PMX_FLOW=one`` from an
empty build folder with the RTL of commit 67bd553 and the flow of commit 4a7bae7, or
from the hand-off views written from one-5's final database. The source column of each
table names the check, script or view that gave the figure. A few figures were read
from one-5's final database or netlist outside the run itself, and their source says so.

Abstract
--------

The origin of the block is the lower-left corner of the die, and the abstract's
``FOREIGN`` origin is (0, 0). Coordinates below are in um from that corner.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Item
     - Value
     - Source
   * - Die
     - 238.687 x 150.679 um, 35,965.1 um\ :sup:`2`
     - one-5, abstract and ``signoff`` placement
   * - Core
     - (2.052, 2.160) to (236.682, 148.500)
     - one-5 database
   * - Signal routing
     - M1 to M7
     - one-5, ``signoff`` routing

Pins
~~~~

Every pin is a single 0.024 x 0.084 um shape that touches its edge. The position is
the pin's centre along the edge, y on the west and east edges and x on the south edge.
Pins of one bus are spread over the range given, and some buses interleave, so the
abstract is the reference for each bit. No pin lies on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 20 20

   * - Edge
     - Layer
     - Pins
     - Position (um)
     - Source
   * - West
     - M4
     - ``vl_vertex[159:0]``
     - 2.796 to 36.396
     - one-5 abstract
   * - West
     - M4
     - ``vl_slot[9:0]``
     - 35.820 to 42.540
     - one-5 abstract
   * - West
     - M4
     - ``vl_write[1:0]``
     - 36.012 to 36.492
     - one-5 abstract
   * - West
     - M4
     - ``fl_face[31:0]``
     - 37.452 to 85.164
     - one-5 abstract
   * - West
     - M4
     - ``vl_valid``, ``vl_ready``
     - 38.988, 39.084
     - one-5 abstract
   * - West
     - M4
     - ``fl_valid``, ``fl_ready``
     - 41.100, 41.484
     - one-5 abstract
   * - East
     - M4
     - ``pr_data[511:0]``
     - 45.612 to 99.660
     - one-5 abstract
   * - East
     - M4
     - ``pr_credit[1:0]``
     - 86.700 to 96.108
     - one-5 abstract
   * - East
     - M4
     - ``pr_valid[1:0]``
     - 96.780 to 96.876
     - one-5 abstract
   * - South
     - M5
     - ``scan_in[7:0]``
     - 0.780 to 1.452
     - one-5 abstract
   * - South
     - M5
     - ``scan_en``
     - 2.796
     - one-5 abstract
   * - South
     - M5
     - ``scan_out[7:0]``
     - 10.284 to 22.092
     - one-5 abstract
   * - South
     - M5
     - ``clk_cfg``
     - 83.436
     - one-5 abstract
   * - South
     - M5
     - ``cfg_wdata[31:0]``
     - 83.532 to 95.916
     - one-5 abstract
   * - South
     - M5
     - ``rst_cfg_n``
     - 91.692
     - one-5 abstract
   * - South
     - M5
     - ``cfg_rdata[31:0]``
     - 91.980 to 98.124
     - one-5 abstract
   * - South
     - M5
     - ``rst_n``
     - 92.076
     - one-5 abstract
   * - South
     - M5
     - ``cfg_write``, ``cfg_req``, ``cfg_ack``
     - 93.228, 94.284, 96.972
     - one-5 abstract
   * - South
     - M5
     - ``cfg_addr[5:0]``
     - 96.780 to 97.644
     - one-5 abstract
   * - South
     - M5
     - ``clk``
     - 105.180
     - one-5 abstract

The ``clk`` pin stands 3 um west of the bank group and 14.2 um west of the middle of the
south edge, where the block's port buffer and the root of its tree are placed.

Obstructions
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Layers
     - Obstruction
     - Source
   * - M1 to M7
     - (0, 0) to (238.687, 148.617)
     - one-5 abstract
   * - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
     - (0, 0) to (238.687, 148.617)
     - one-5 abstract
   * - M8, M9
     - none
     - one-5 abstract

The obstruction is the bounding box of the block's own shapes in one-5's database.
The strip of 2.062 um along the north edge above it holds no shape of the block. Chip
routing over the block is on M8 and M9.

Supply straps
~~~~~~~~~~~~~

The block's supply pins are its vertical M7 straps, and the chip's M8 and M9 grid
lands on them. The VDD straps run from y = 2.151 to 148.509 and the VSS straps from
y = 2.151 to 148.617.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 26 14 22

   * - Supply
     - Straps
     - Width (um)
     - Left edges x (um)
     - Pitch (um)
     - Source
   * - VDD
     - 22
     - 0.544
     - 4.420 + 10.8 k, k = 0 to 21
     - 10.8
     - one-5 abstract
   * - VSS
     - 22
     - 0.544
     - 3.780 + 10.8 k, k = 0 to 21
     - 10.8
     - one-5 abstract

The static drop of the block was analysed with the chip's grid taken as ideal above
M7. Its M8 straps are assumed to cross the block every 21.6 um for each supply, and
each M7 strap is fed where it meets an M8 strap of its own supply. This gives 154 feed
points a supply (22 straps by 7 crossings), at the strap centres and at the heights
below. The feed points are written into the sign-off configuration from the routed
database.

.. list-table::
   :header-rows: 1
   :widths: 14 36 30 20

   * - Supply
     - Assumed M8 crossings y (um)
     - Drop at TT, workload
     - Source
   * - VDD
     - 7.56 + 21.6 j, j = 0 to 6
     - 1.60% (11.2 mV) at (136.35, 99.63)
     - one-5, ``signoff`` ir
   * - VSS
     - 18.36 + 21.6 j, j = 0 to 6
     - 0.69% (4.8 mV) at (144.02, 31.86)
     - one-5, ``signoff`` ir

The specification's limit is 3% a rail. A chip grid that is coarser than this,
with M8 straps of a supply further apart than 21.6 um or not landing on every M7
strap, raises the drop and must be checked at the chip level. The drop also rests on
the bank power, which is an estimate (see Power).

Clocks
------

``clk`` reaches the core flops, the clock gates and the four bank clock pins, 11,780
sinks in all (11,072 flops, 704 gates, 4 banks). ``clk_cfg`` reaches 78 flops of the
configuration handshake and its reset synchronizer. Insertion delay is the latest
arrival at a sink with the constraints' 5% late derate. Skew is the latest less the
earliest arrival over the sinks at one corner without the derates, and with them it is
the latest late arrival less the earliest early one. The specification's limits for
``clk`` are 350 ps of insertion and 80 ps of skew (the Claystone-PMX specification,
section Budgets).

.. list-table:: ``clk``, ps
   :header-rows: 1
   :widths: 8 12 20 10 14 36

   * - Corner
     - Insertion
     - Arrivals without derates
     - Skew
     - Skew with derates
     - Source
   * - SS
     - 295.2
     - 206.8 to 281.1
     - 74.3
     - 98.7
     - one-5, ``scripts/clock_insertion.tcl``
   * - TT
     - 230.1
     - 158.1 to 219.2
     - 61.1
     - 80.0
     - one-5, ``scripts/clock_insertion.tcl``
   * - FF
     - 196.0
     - 130.5 to 186.6
     - 56.1
     - 72.0
     - one-5, ``scripts/clock_insertion.tcl``

.. list-table:: ``clk_cfg``, ps
   :header-rows: 1
   :widths: 8 12 20 10 14 36

   * - Corner
     - Insertion
     - Arrivals without derates
     - Skew
     - Skew with derates
     - Source
   * - SS
     - 60.2
     - 52.4 to 57.3
     - 4.9
     - 10.4
     - one-5, ``scripts/clock_insertion.tcl``
   * - TT
     - 46.3
     - 40.1 to 44.1
     - 4.1
     - 8.3
     - one-5, ``scripts/clock_insertion.tcl``
   * - FF
     - 38.7
     - 33.2 to 36.9
     - 3.6
     - 7.1
     - one-5, ``scripts/clock_insertion.tcl``

.. list-table:: Earliest and latest sinks
   :header-rows: 1
   :widths: 10 8 46 36

   * - Clock
     - Corner
     - Earliest
     - Latest
   * - ``clk``
     - SS
     - ``u_lane1.g_entry[0].u_operands_gate.u_icg_clone_4``
     - ``u_lane1.g_entry[0].second[39]``
   * - ``clk``
     - TT
     - ``u_rob.send_valid[1]``
     - ``u_lane1.g_entry[0].second[39]``
   * - ``clk``
     - FF
     - ``u_rob.send_valid[1]``
     - ``u_lane1.g_entry[0].second[39]``
   * - ``clk_cfg``
     - SS
     - ``u_cfg.cfg_rdata[15]``
     - ``u_cfg.cfg_rdata[7]``
   * - ``clk_cfg``
     - TT, FF
     - ``u_cfg.cfg_rdata[4]``
     - ``u_cfg.cfg_rdata[7]``

The chip's tree is balanced against the insertion in these tables. The Liberty models
also carry clock-tree arcs of their own, which read lower than the insertion (at SS,
268.1 ps against 295.2 for ``clk``) and are listed here as the models hold them.

.. list-table:: Clock pins
   :header-rows: 1
   :widths: 12 30 30 28

   * - Clock
     - Clock-tree arcs, rising, min to max (ps), SS, TT, FF
     - Pin capacitance (fF), SS, TT, FF
     - Source
   * - ``clk``
     - 194.3 to 268.1, 151.0 to 212.0, 126.0 to 182.1
     - 9.24, 9.34, 9.49
     - one-5 Liberty models
   * - ``clk_cfg``
     - 46.4 to 50.9, 36.1 to 40.0, 30.6 to 34.1
     - 2.86, 2.95, 3.10
     - one-5 Liberty models

Both clock pins were timed with a ``BUFx8`` driver. The worst clock slew at a sink is
48.6 ps at TT against 60 ps (one-5, ``signoff`` clocks).

Ports
-----

The budgets are arranged by interface and are the same in the functional and the
shift mode. Each is a minimum and a maximum delay outside the block on the interface's
clock, for inputs and outputs alike. The uncertainty is 30 ps for setup and 10 ps for
hold. Cell and net delays carry a 5% derate, and the banks' delays 10%.

.. list-table:: Budgets
   :header-rows: 1
   :widths: 24 26 12 14 12 12

   * - Interface
     - Ports
     - Clock
     - Delay (ps)
     - Driver
     - Load
   * - Vertex and face links
     - ``vl_*``, ``fl_*``
     - ``clk``
     - 0 to 400
     - ``BUFx4``
     - 4 fF
   * - Primitive link
     - ``pr_*``
     - ``clk``
     - 0 to 450
     - ``BUFx8``
     - 12 fF
   * - Configuration port
     - ``cfg_*``
     - ``clk_cfg``
     - 0 to 2,000
     - ``BUFx4``
     - 4 fF
   * - Scan chains 0 to 6
     - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 0 to 500
     - ``BUFx4``
     - 4 fF
   * - Scan chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_cfg``
     - 0 to 500
     - ``BUFx4``
     - 4 fF
   * - Resets
     - ``rst_n``, ``rst_cfg_n``
     - none
     - 1,000 at most
     - ``BUFx4``
     -

The resets are asynchronous at the pins. Only the wire to the first synchronizer stage
is bounded, by a maximum delay of 1.0 ns, and no hold is checked on it.

The budgets are measured from the clock as it arrives inside the block, not at the
clock pins. The constraints place them on the register whose clock arrival is nearest
the mean arrival at the block's registers, so a budget holds when the neighbour's flops
are clocked at that mean arrival. The port registers stand close to it.

.. list-table:: Mean clock arrival at the registers, ps
   :header-rows: 1
   :widths: 14 12 12 12 22 28

   * - Clock
     - SS
     - TT
     - FF
     - Port registers, furthest from the mean at SS
     - Source
   * - ``clk``
     - 244.3
     - 188.8
     - 158.7
     - 32.9 (limit 50), 953 registers
     - one-5, ``signoff`` clocks
   * - ``clk_cfg``
     - 54.7
     - 41.9
     - 34.9
     - 1.2 (limit 250), 73 registers
     - one-5, ``signoff`` clocks

The Liberty models give the block's timing as arcs at its pins, measured from the clock
edge at the block's clock pin, with the internal clock latency and the derates
included. The tables give the worst port of each interface. A negative setup means
that data may arrive after the clock edge at the pin, and a negative hold that it may
change before it. Clock-to-output is read at the budget load (4 fF, or 12 fF on
``pr_*``) and is the later of the rising and falling arc.

.. list-table:: Setup at the inputs, ps (one-5 Liberty models)
   :header-rows: 1
   :widths: 30 12 12 12 12 22

   * - Interface
     - Clock
     - SS
     - TT
     - FF
     - Worst port at SS
   * - Vertex and face links
     - ``clk``
     - 37.2
     - 0.8
     - -17.2
     - ``fl_valid``
   * - Primitive link
     - ``clk``
     - -26.6
     - -27.4
     - -26.9
     - ``pr_credit[1]``
   * - Configuration port
     - ``clk_cfg``
     - 81.1
     - 46.5
     - 30.8
     - ``cfg_wdata[16]``
   * - Scan chains 0 to 6
     - ``clk``
     - -81.8
     - -72.7
     - -60.8
     - ``scan_in[6]``
   * - Scan chain 7
     - ``clk_cfg``
     - 30.6
     - 15.9
     - 8.4
     - ``scan_in[7]``

.. list-table:: Hold at the inputs, ps (one-5 Liberty models)
   :header-rows: 1
   :widths: 30 12 12 12 12 22

   * - Interface
     - Clock
     - SS
     - TT
     - FF
     - Worst port at SS
   * - Vertex and face links
     - ``clk``
     - 125.3
     - 111.3
     - 103.8
     - ``vl_valid``
   * - Primitive link
     - ``clk``
     - 62.7
     - 57.9
     - 53.9
     - ``pr_credit[1]``
   * - Configuration port
     - ``clk_cfg``
     - -25.7
     - -11.6
     - -0.8
     - ``cfg_wdata[2]``
   * - Scan chains 0 to 6
     - ``clk``
     - 194.6
     - 146.6
     - 124.1
     - ``scan_in[4]``
   * - Scan chain 7
     - ``clk_cfg``
     - 6.2
     - 8.5
     - 11.1
     - ``scan_in[7]``

.. list-table:: Clock-to-output, ps (one-5 Liberty models)
   :header-rows: 1
   :widths: 30 12 12 12 12 22

   * - Interface
     - Clock
     - SS
     - TT
     - FF
     - Worst port at SS
   * - Vertex and face links
     - ``clk``
     - 582.2
     - 430.4
     - 344.0
     - ``fl_ready``
   * - Primitive link
     - ``clk``
     - 656.5
     - 486.6
     - 388.1
     - ``pr_valid[0]``
   * - Configuration port
     - ``clk_cfg``
     - 286.0
     - 192.3
     - 138.3
     - ``cfg_rdata[20]``
   * - Scan chains 0 to 6
     - ``clk``
     - 513.2
     - 400.6
     - 333.7
     - ``scan_out[0]``
   * - Scan chain 7
     - ``clk_cfg``
     - 295.4
     - 204.4
     - 152.8
     - ``scan_out[7]``

Each output of the models has one clock-to-output arc, the latest path, and no
separate earliest one. A hold check of the neighbour's flops must therefore rest on the
block's minimum output budget of 0 ps, which the sign-off checks (the worst output hold
slack is 40.5 ps at FF on ``cfg_ack``, one-5, ``signoff`` slack), and not on the
models. ``scan_en`` has no arc in the models, because the functional constraints hold
it at 0. Each reset pin has a setup arc in the models, negative at every corner, which
comes from the 1.0 ns bound, and no hold arc.

Resets and configuration
------------------------

Every register reset inside the block is synchronous, so a reset acts only while its
clock runs. ``rst_n`` passes three stages on ``clk``, and ``rst_cfg_n`` three stages on
``clk_cfg`` and three more on ``clk`` (the Claystone-PMX specification, section Reset
and issue timing). Each reset is held low for at least four cycles of its clock. The
edge counts below follow from these stages. They count rising edges of the named clock
after the reset pin changes, and a pin that changes close to an edge can take one edge
more.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - While low
     - After release
     - First access
   * - ``rst_n`` alone
     - ``vl_ready``, ``fl_ready`` and ``pr_valid`` are low after the 2nd ``clk`` edge,
       the core logic is in reset after the 3rd
     - Logic and ports are released together after the 3rd ``clk`` edge
     - A beat or face can transfer at the 4th ``clk`` edge
   * - ``rst_cfg_n`` alone
     - The core side of the handshake is in reset after the 3rd ``clk`` edge, and
       ``cfg_ack`` and ``cfg_rdata`` are low after the 4th ``clk_cfg`` edge
     - The core side leaves reset after the 3rd ``clk`` edge, the ``clk_cfg`` side
       after the 3rd ``clk_cfg`` edge
     - A request is registered at the 4th ``clk_cfg`` edge at the earliest
   * - Both
     - As for each alone, held for at least four ``clk_cfg`` cycles (20 ns) with both
       clocks running
     - Either order, or together
     - As for each alone

After a core reset the registers hold their reset values, each slot of the vertex
register file is unwritten and the outstanding count is zero. The configuration is
therefore written again before the first face that needs other settings, and the first
faces name only slots written since the reset. The rasterizer's input buffer and credit
return are reset with ``rst_n`` (the Claystone-PMX interface document, section
Primitive link). An access that was acknowledged before the reset stays acknowledged,
and a write that had not yet updated its register is carried out after the reset, on
top of the reset values. Such a write keeps ``fl_ready`` low until it completes.

After a configuration reset ``cfg_ack`` is low, and an access that had not completed is
abandoned and never acknowledged. The front end starts again with ``cfg_req`` low and
raises its next request when ``cfg_ack`` is low. A request raised before the
``clk_cfg`` synchronizer has released is held, not lost, and is served as a new access.
Registers and traffic are not affected (the Claystone-PMX interface document, section
Resets).

A request passes its ``clk_cfg`` register and two ``clk`` stages, and the acknowledge
passes its ``clk`` register, two ``clk_cfg`` stages and the ``cfg_ack`` register. At
the nominal periods a read is therefore acknowledged about four ``clk_cfg`` cycles
after ``cfg_req`` rises, and ``cfg_ack`` falls about four cycles after ``cfg_req``
falls. A write other than to ``CREDIT_LIMIT`` also waits for the pipeline to drain.

At power-on the flops start from arbitrary values. ``vl_ready``, ``fl_ready`` and
``pr_valid`` are held low from the 2nd ``clk`` edge with ``rst_n`` low, and ``cfg_ack``
and ``cfg_rdata`` are low from the 4th ``clk_cfg`` edge with ``rst_cfg_n`` low. The
neighbours must ignore them until then. In a short gate-level simulation of one-5's final
netlist from random register values, with ``rst_n`` low from the start, ``pr_valid`` read
``2'b10`` in the first cycle in 20 of 200 starts, before the reset had reached the core.
``vl_ready``, ``fl_ready`` and ``pr_valid`` were low from the 2nd ``clk`` edge on in every
start.

Scan
----

The block has eight chains. Chains 0 to 6 shift on ``clk`` and chain 7 on ``clk_cfg``,
so no chain crosses a clock. Both clocks shift at the specification's period of 10 ns,
and ``scan_en`` high opens every clock gate. Each flop's ``QN`` feeds the next flop's
``SI``, so a chain inverts or not according to its length. The table gives the
polarity at ``scan_out`` that the shift simulation read.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 24 36

   * - Chain
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
     - Source
   * - 0 to 4
     - ``clk``
     - 1,582 each
     - not inverted
     - one-5, ``scripts/scan_shift.py``
   * - 5, 6
     - ``clk``
     - 1,581 each
     - inverted
     - one-5, ``scripts/scan_shift.py``
   * - 7
     - ``clk_cfg``
     - 78
     - not inverted
     - one-5, ``scripts/scan_shift.py``

The chains hold 11,150 flops. A full load of the longest chain takes 1,582 shift
cycles, 15.8 us at the 10 ns period.

``scan_en`` drives 11,854 ``SE`` pins, those of the scan flops and the clock gates,
through a buffer tree. Sign-off holds it at 0 in the functional mode and at 1 in the
shift mode and does not time it. The flow times it with a maximum delay of 10 ns from
the pin, because the test controller changes it at the shift period. It reaches its
latest ``SE`` pin more than one ``clk`` period after the pin (table below), so it must
settle a full shift period before the next edge of either clock and cannot change
between two edges of ``clk`` at 1.0 ns. It is held low in functional operation.

.. list-table:: Shift timing
   :header-rows: 1
   :widths: 44 20 36

   * - Figure
     - Value
     - Source
   * - Shift mode, worst setup slack at SS
     - +735.8 ps
     - one-5, ``signoff`` slack
   * - Shift mode, worst hold slack at FF
     - +4.3 ps
     - one-5, ``signoff`` slack
   * - Bits flushed through each chain
     - 1,646 in 3,228 cycles
     - one-5 final netlist, ``scripts/scan_shift.py``
   * - ``scan_en`` to its latest ``SE`` pin, SS, with the derates
     - 1,170.0 ps
     - one-5 database, ``BUFx4`` driver and zero input delay

Power
-----

Power was measured on the bench's workload run at TT with ``clk`` at 1.0 ns and
``clk_cfg`` at 5.0 ns, and its activity comes from a run without cell delays, so glitch
power is left out.

.. list-table::
   :header-rows: 1
   :widths: 38 18 14 30

   * - Figure
     - Value
     - Rests on the bank view
     - Source
   * - Block, workload, TT
     - 42.8 mW
     - yes
     - one-5, ``signoff`` power
   * - Four banks
     - 17.3 mW
     - yes
     - one-5, ``signoff`` power
   * - Clock network
     - 11.1 mW
     - no
     - one-5, ``signoff`` power
   * - Sequential cells
     - 6.2 mW
     - no
     - one-5, ``signoff`` power
   * - Combinational cells
     - 8.1 mW
     - no
     - one-5, ``signoff`` power
   * - Workload energy
     - 160.4 nJ in 3,750.6 ns
     - yes
     - one-5, ``signoff`` power
   * - Static drop, VDD
     - 1.60%
     - yes
     - one-5, ``signoff`` ir

The twelve instances draw about 0.51 W together on this workload at TT.

The kit gives ``fakeram7_64x256`` a typical view only, which stands in at every corner
with a 10% derate on its delays (the Claystone-PMX specification, section Memories).
Every figure that rests on it is an estimate:

* The bank power, and with it the block's power, the workload energy and the static
  drop.
* The timing of paths that start or end at a bank, and the banks' minimum period of
  0.843 ns (one-5, ``signoff`` slack).
* The bank clock pins among the sinks of ``clk``, whose load comes from the same view.

The port arcs of the Liberty models do not pass through a bank, because every output
comes from flops (the Claystone-PMX interface document, section Ports).

Vertex reuse window
-------------------

The vertex register file holds ``VRF_ENTRIES`` = 12 vertices in this release, and the
``ID`` register reports the figure in bits 15:8. A face can name any vertex that is
still held, so the producer's reuse window is twelve vertices. When the producer writes
slots in turn, vertex n is overwritten by vertex n + 12. The beat that carries the
newest vertex of a face is accepted before the face, and the beat that overwrites the
oldest is accepted no earlier than the face (the Claystone-PMX interface document,
section Vertex register file and the link contract). The vertices of one face
therefore lie within twelve consecutive vertices of the stream.

A beat that carries two vertices writes both slots in one transfer. When the newest
vertex of a face is the first of such a pair, the second overwrites the oldest slot of
the window, and the window is eleven vertices. A vertex kept for longer, such as the
centre of a fan, takes its slot out of the rotation and shortens the window by one.
At 12 entries the bench reached 500 faces per 1,000 cycles on an independent-triangle
list, the full face rate (one-5, ``signoff`` bench, test ``rates``).

Open items
----------

The block is signed off by run one-5, whose sign-off gave SIGNOFF PASS with 28 checks
passing. No item is pending.

The drc check reads 77 of the die's 384 windows a run (one-5, ``signoff`` drc). One-5's
GDS was drawn at the default seed in its sign-off and at seeds 2 and 3, and passed at each.
Route-8's GDS, an earlier layout of the block, was drawn at the default seed and at
seeds 2 to 5 and passed at each. Which windows none of the draws read is not known.
