Claystone-PMX specification
===========================

``pmx`` is the polygon-mode expander of a GPU raster engine. For every face it decides
the facing, applies culling, picks fill, line or point mode, computes the polygon
offset bias once, and expands the face into a triangle, wide-line quads or
point-sprite quads that leave in API order. The block is one hardened partition in
ASAP7 at 1.0 GHz, instantiated unchanged in each of the chip's twelve raster engines.
The ports, records, registers and the outcome of every conflict are given in the
Claystone-PMX interface document, which this specification does not repeat.

The RTL was frozen at commit 1fb83ff and is frozen now at commit 67bd553. The one
change between them makes the setup unit's half snap step a wire from the snap step
instead of a second register bank. The rtl check of sign-off reported the four delta
vectors of setup stage 3, because synthesis merged the two banks. The function is
unchanged. A later RTL change names the report, review finding or failing test behind
it. Release 1.0 of the block is built from this RTL by the flow of commit 551792f.

Operation
---------

The vertex and face links each land in a two-entry skid buffer. Beats are written
into the vertex register file in the order of acceptance, and faces are issued in
the order of acceptance, at most one every second cycle. In the cycle of issue the
face's three slots are read for setup and for the two expander lanes, and one cycle
later lane 0 reads vertex 2, after which the face holds no slot. Setup snaps the
coordinates, forms the exact signed area and decides facing, culling and mode six
cycles after issue. Dispatch then allocates reorder slots to the primitives that the
face emits. Setup goes on to compute the depth slope and the bias, which reaches the
lanes sixteen cycles after issue. Each lane holds the face's operands in a queue until
its bias arrives, then builds its primitives and writes them into the reorder buffer.
A queue has eight entries, indexed by the low three bits of the face id. The entry of
a face is read in the sixteenth cycle after its issue, and the face eight places later
is issued sixteen cycles after it at the earliest and writes the entry in its own
first cycle after issue, so setup may grow by one more stage before the entries must
grow.
The buffer drains in slot order, which is API order, two primitives a cycle, as
credits allow (the credit timing is in the Claystone-PMX interface document, section
Primitive link).

Nothing after the issue stalls. A face is issued only when the reorder buffer has
three free slots beyond those reserved for faces already issued, so every primitive
has a slot when the lanes write it.

Pipeline and cycle budget
-------------------------

Cycles are counted from the edge at which the face is accepted on the face link.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Total
   * - Face input register, issue
     - 1
     - 1
   * - Register file read for setup and lanes
     - 1
     - 2
   * - Snap and deltas
     - 1
     - 3
   * - Area partial products, area terms
     - 2
     - 5
   * - Area magnitude
     - 1
     - 6
   * - Facing, mode, decision
     - 1
     - 7
   * - Normalize and seed
     - 1
     - 8
   * - Newton step
     - 3
     - 11
   * - Slopes
     - 4
     - 15
   * - Bias
     - 2
     - 17
   * - Expansion and bias join
     - 4
     - 21
   * - Buffer write and read, or bypass
     - 2
     - 23
   * - Output register
     - 1
     - 24

The budget is 28 cycles, which leaves 4 cycles for pipelining that placement may call
for. The measured figure is given in the README with the run that made it.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Memory
     - Implementation
     - Size
   * - Vertex register file
     - Flops, clock gated per entry, written bits reset by the core reset only
     - ``VRF_ENTRIES`` x 80
   * - Reorder buffer
     - Four ``fakeram7_64x256`` banks, single port, 33.25 x 46.8 um, pins on the
       west edge on M4
     - 4 x 64 x 256
   * - Reorder valid bits
     - Flops
     - 256
   * - Lane operand queues
     - Flops
     - 2 x about 8 faces

Slot s of the reorder buffer lives in bank s mod 4 at row s div 4, so two consecutive
slots are always in different banks. Each bank makes one access a cycle. Lane writes
have priority, and the drain reads only head slots whose banks are free. The banks
have a 218 ps clock-to-output, and only the bank select and the bypass select lie
between a bank output and the output register.

The kit ships no behavioural model of ``fakeram7_64x256``, so the bench uses one of
the project's own (``tb/fakeram7_64x256.sv``). The macro has only a typical timing
view, so its delays carry a 10% derate at every corner, and every figure that rests
on it is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Reaches
   * - ``clk``
     - 1.0 ns
     - Every core flop, every clock gate and the four SRAM clock pins
   * - ``clk_cfg``
     - 5.0 ns
     - The configuration side of the handshake and its reset synchronizer

The clocks are asynchronous. In the ``shift`` mode both run at 10 ns and ``scan_en``
is held high by case analysis. Every register reset is synchronous, because the ASAP7
scan flops have no asynchronous reset. The reset synchronizers are described in
section Reset and issue timing.

Every clock-gate enable includes its domain's synchronized reset, so a synchronous
reset reaches the registers behind a closed gate. The register file's data flops have
no reset, and neither have other data registers whose contents are qualified by a
valid bit.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Signal
     - Scheme
     - Notes
   * - ``rst_n``
     - reset
     - Three stages on ``clk``
   * - ``rst_cfg_n``
     - reset
     - Three stages on ``clk_cfg`` and three on ``clk``
   * - Configuration request
     - synchronizer
     - Registered on ``clk_cfg``, two stages on ``clk``
   * - Configuration acknowledge
     - synchronizer
     - Registered on ``clk``, two stages on ``clk_cfg``
   * - Request fields
     - qualified
     - Held by the ``clk_cfg`` request register, captured by the core after the
       synchronized request rises
   * - Read data
     - qualified
     - Held by the core while its acknowledge is high, loaded into ``cfg_rdata`` after
       the synchronized acknowledge rises

Paths between the clocks are bounded by a maximum delay of 1.0 ns without clock
latency, and hold is not checked across them. The request register and the field
registers load together on the ``clk_cfg`` edge that first samples ``cfg_req`` high,
and the fields then hold until the acknowledge. The core captures them two to three
``clk`` periods later, so the 1.0 ns maximum delay between the clocks is required for
the capture.

Scan and clock gating
---------------------

The block has full scan with eight chains: seven on ``clk``, balanced by length, and
one on ``clk_cfg``, so that no chain crosses a clock. The flow swaps every flop for an
``SDFH`` scan flop after synthesis and stitches the chains by placement. Each
synchronizer keeps its stages in order on a chain, and no chain ends on a first stage.
The scan ports are declared in the RTL, ``scan_out`` tied low until stitching.
Along a chain, the flops behind one clock gate follow each other: each clock branch is
walked in a serpentine of its own and the branches in a serpentine of their centers, so
that a scan input is fed from a neighbor on another branch only where the chain passes
from one branch to the next.

Clock gates are ASAP7 integrated clock gates behind ``pmx_clock_gate``, with the test
enable on ``scan_en``. They gate each register-file entry, each setup stage group, each
lane stage and the output registers.

The RTL instantiates the RVT ``ICGx2``. Before the clock tree is built, the flow swaps
each gate for the SLVT ``ICGx8DC``, which has the same pins, and clones it on the same
enable so that each gate drives at most 18 flops directly, spread over at most 40 um in
width plus height (24 flops over 50 um left one routed gate net at a clock-pin slew of
67.6 ps at TT, over the limit of 60). The gates are then leaves of one tree with the free flops and the banks,
and a gate's own delay is the only gap between its clock pin and its flops. After the tree,
sinks that the builder left on its last level get a leaf buffer, so that every sink is the
same number of buffers from the clock pin, and the cloned enable nets are repaired. The
clock-tree stage then balances the tree on placement estimates: the leaf buffers and gates
whose sinks are all early take a slower twin of the same outline (LVT or RVT for SLVT), so
that the trunk keeps its SLVT buffers and the insertion delay, and an early sink that shares
its net with other cells of the tree gets a buffer of its own. After routing, a clock trim
gives the leaves that are still early their slower twins, and no wire changes. Each gate
keeps a free site on either side in every legalization, since vias on a gate's pin and on an
abutting neighbor's broke the deck's V1 corner spacing (run one-3), and a V1 blockage over
the two end stubs of its ``CLK`` pin during the detailed route, since a router via on such a
stub stands too close to the cell's own V1 (run one-4).

Insertion delay is the latest late arrival of ``clk`` at a sink (every flop, every clock
gate, the four bank clock pins) with the constraints' 5% derates, at each corner. Skew is
the latest less the earliest arrival at a corner without the derates: the derates, which
the timing checks apply to every path, would add about a tenth of the insertion delay to a
balanced tree too. Chains are stitched before the cloning, so they
follow the gates of the RTL. The flow leaves ``scan_en`` free of case analysis, so that repair buffers its
11,000 loads, and times it at the 10 ns shift period at which the test controller changes
it. ``signoff`` holds it at 0 or 1 by case analysis in its two modes and does not time it.

Floorplan
---------

The outline is a 1.6:1 rectangle, long in x, with data flowing from west to east. The
core is sized so that the standard cells after the scan-flop swap and the four macros
fill 48% of it at the floorplan. The planning estimate was about 7,000 um\ :sup:`2` of
cells and 6,224 um\ :sup:`2` of macros, which gives a core of about 27,550 um\ :sup:`2`,
or 210 x 131 um. The synthesized netlist replaces this estimate (see the runs).

The link input sits against the west edge. The register file sits in the west half
between its readers: setup to its north and west, lane 0 to its north-east and lane 1
to its south-east, with dispatch between the lanes. The four banks form a 2 x 2 group
at the east end. The western pair is mirrored so that all four pin edges face a
vertical channel of at least 20 um in the middle of the group, which holds the write
data, the bank select and the drain control. The output registers sit between the
group and the east edge. The banks are flush with the north and south core edges, so
no row beside them is shorter than a tap pitch.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Pins
   * - West
     - ``vl_*`` and ``fl_*``
   * - East
     - ``pr_*``
   * - South
     - ``cfg_*``, ``scan_*``, ``clk``, ``clk_cfg``, ``rst_n``, ``rst_cfg_n``

The south pins other than ``clk`` lie west of the bank group. The middle of the south
edge lies under bank 0, so ``clk`` stands 3 um west of the bank group, within 20 um of the
middle, where its port buffer and the tree's root can be placed.

Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps
that carry the block's supply pins, where the chip's M8 and M9 grid lands. M5 straps
cross every bank to reach its M4 supply pins.

The static drop is analysed with the chip's grid taken as ideal above M7. Its M8 straps
are assumed to cross the block every 21.6 um, and each M7 strap of a supply is fed
where it meets an M8 strap of the same supply. ``scripts/power_sources.tcl`` writes
these feed points from the routed database into the sign-off configuration. A coarser
chip grid raises the drop and must be checked at the chip level.

The block is a single level with no hardened partition inside it, so the flat timing
of the block is the ``signoff`` timing run itself, and no separate flat analysis is
made.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Value
     - Measured by
   * - Core clock setup at SS (0.63 V, 100 C), hold at every corner
     - 1.0 ns
     - ``signoff`` timing
   * - Configuration clock
     - 5.0 ns
     - ``signoff`` timing
   * - Scan shift, both clocks
     - 10 ns
     - ``signoff`` timing, mode ``shift``
   * - Uncertainty
     - 30 ps setup, 10 ps hold
     - ``signoff`` sdc
   * - Vertex and face links
     - 400 ps each way
     - ``signoff`` sdc
   * - Primitive link
     - 450 ps each way
     - ``signoff`` sdc
   * - Configuration port
     - 2.0 ns each way on ``clk_cfg``
     - ``signoff`` sdc
   * - Clock insertion delay, skew
     - 350 ps, 80 ps
     - Project script on the routed design
   * - Latency
     - 28 cycles, under the condition of the Claystone-PMX interface document, section
       Latency and throughput
     - Bench figure
   * - Throughput
     - 500 faces and 1,500 line or point primitives per 1,000 cycles, under the same
       condition
     - Bench figures
   * - Size
     - About 86,000 placed cells (first estimate about 50,000), at most 10% more
     - Project script
   * - SLVT share
     - At most 32% of cells
     - Project script
   * - Starting utilization
     - 48%
     - Project script
   * - Static IR drop
     - 3% per rail, 1.5 mW per SRAM
     - ``signoff`` ir

Size
----

The first estimate of about 50,000 placed cells was low. The planned size is corrected
to the measured size of about 86,000 cells, and the size script fails a count more than
10% above it. ``VRF_ENTRIES`` already stands at its smallest accepted value (12), so the
size is neither padded nor cut. The estimate was low for these reasons:

- The setup unit carries half the netlist (36,168 of 73,614 cells at synthesis). Its
  products are split into pipelined Booth digit products for the area, the numerators,
  the slopes, the reciprocal and the bias factor, and it holds the 128-entry reciprocal
  seed table.
- The register file's read multiplexers and write selects take about 6,200 cells
  beside its 1,276 flops.
- Hold repair adds 11,264 buffers, about one for each flop. Most of them sit on scan
  links, where one flop's output reaches the next flop's scan input with almost no
  delay (9,185 of route-8's 11,329 hold buffers drove a scan input).
- The clock tree adds 1,317 cells (697 buffers and 620 clock gate clones), and
  placement adds 4,276 repair buffers and 798 port buffers.

The table below is run one-5's. It is taken from the synthesized netlist, the placed
database and the database that sign-off judged, after the clock trim. Cells are counted as
the size script counts them, without taps, fill, decap and tie cells. Cells that synthesis
leaves without a unit name are counted in the unit whose registers they feed, and the four
banks are not counted. The twelve cells under other are the global route's eight port
buffers and four clones of the repair.

.. include:: size_table.rst

Face setup arithmetic
---------------------

Every operation below is on integers of unlimited width unless a width is given.
``>>`` is an arithmetic shift right (floor), ``bitlen(v)`` is the number of bits of a
non-negative integer (``bitlen(0) = 0``), and ``sat(v, lo, hi)`` clamps v to the range.
Vertex i of the face has the coordinates (Xi, Yi), depth Zi and size Si as received.

Snapping
~~~~~~~~

With k = ``SNAP.SNAP_BITS``, each coordinate c is rounded to a multiple of 2\ :sup:`k`,
halves upward:

* k = 0: snap(c) = c.
* k > 0: snap(c) = ((c + 2\ :sup:`k-1`) >> k) x 2\ :sup:`k`, and where that exceeds
  2\ :sup:`23` - 1 it is 2\ :sup:`23` - 2\ :sup:`k`.

Area and facing
~~~~~~~~~~~~~~~

From the snapped coordinates x0..x2 and y0..y2:

* DX1 = x1 - x0, DY1 = y1 - y0, DX2 = x2 - x0, DY2 = y2 - y0 (25 bits, signed).
* A = DX1 x DY2 - DX2 x DY1. The two 25 x 25 products and their difference are
  exact, so A fits 51 bits, signed.

The face is counter-clockwise when A > 0. It is front-facing when A = 0, or when
(A > 0) differs from ``RASTER.FRONT_CW``. The culling, mode and emission rules are in
the interface document.

Slope operands
~~~~~~~~~~~~~~

Depth differences are DZ1 = Z1 - Z0 and DZ2 = Z2 - Z0 (25 bits, signed). Each group of
operands is reduced to 16-bit signed values by a shift common to the group:

* For a group G, n = bitlen(OR of m(v) over v in G), where m(v) = v for v >= 0 and
  -v - 1 for v < 0. The shift is s = max(0, n - 15), and each operand becomes v >> s.
* The coordinate group is {DX1, DY1, DX2, DY2} (snapped), with shift sxy. The depth
  group is {DZ1, DZ2}, with shift sz. The reduced values are written DX1', DZ1' and so on.

The slope numerators are

* Nx = DZ1' x DY2' - DZ2' x DY1'
* Ny = DX1' x DZ2' - DX2' x DZ1'

Each product is 16 x 16 bits, signed, and each numerator fits 33 bits.

Reciprocal of the area
~~~~~~~~~~~~~~~~~~~~~~

When A = 0 both slopes are zero and the steps below are skipped. Otherwise:

* p = bitlen(abs(A)), from 1 to 50.
* M = abs(A) >> (p - 16) when p >= 16, else abs(A) x 2\ :sup:`16-p`. M lies in
  2\ :sup:`15` to 2\ :sup:`16` - 1.
* i = bits 14:8 of M, an index from 0 to 127.
* The seed is S = (2\ :sup:`25` div (257 + 2i) + 1) div 2, a 16-bit value from a
  128-entry table (div is integer division).
* One Newton step: T = M x S (32 bits), E = 2\ :sup:`32` - T, E' = E >> 15 (17 bits),
  R = (S x E') >> 16 (17 bits).

R approximates 2\ :sup:`31` / M.

Slopes and bias
~~~~~~~~~~~~~~~

The slope magnitudes are in depth units per pixel, unsigned, with 4 fraction bits,
saturated to 28 bits:

* q = sxy + sz - p - 3.
* P = abs(N) x R, for N = Nx and N = Ny.
* Mag = P x 2\ :sup:`q` when q >= 0, else P >> (-q); then Mag = min(Mag, 2\ :sup:`28` - 1).
* Mx and My follow from Nx and Ny, and m = max(Mx, My). When A = 0, m = 0.

With F = ``OFFSET_FACTOR`` and U = ``OFFSET_UNITS`` as signed 16-bit values:

* B = F x m + U x 16, with 12 fraction bits.
* bias = sat((B + 2048) >> 12, -2\ :sup:`24`, 2\ :sup:`24` - 1), a 25-bit signed value.
* The bias is 0 when the offset enable of the face's mode (``RASTER.OFFSET_FILL``,
  ``OFFSET_LINE`` or ``OFFSET_POINT``) is clear.

Every emitted depth is sat(Z + bias, 0, 2\ :sup:`24` - 1).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``pmx``
     - Top level: reset synchronizers, unit instances, scan ports
   * - ``pmx_link_in``
     - Skid buffers of both input links, slot checks, ordering of beats against faces,
       face issue
   * - ``pmx_vrf``
     - ``VRF_ENTRIES`` x 80 flops, two write ports, seven read ports with registered
       operands, one clock gate per entry, a written bit per slot
   * - ``pmx_setup``
     - Snapping, signed area, facing, culling, mode, depth slope and bias
   * - ``pmx_dispatch``
     - Admission against free reorder slots, slot allocation in API order, lane
       commands
   * - ``pmx_lane``
     - Operand queue, triangle pass-through, line and point quads, depth bias
   * - ``pmx_rob``
     - Four SRAM banks, valid bits, bank arbitration, bypass, in-order drain, credits,
       output registers
   * - ``pmx_cfg``
     - Configuration handshake and its synchronizers, registers, errors, counters
   * - ``pmx_sram``
     - Wrapper of one ``fakeram7_64x256`` bank
   * - ``pmx_sync``
     - Synchronizer wrapper, a chain of flops
   * - ``pmx_clock_gate``
     - Clock gate wrapper around the ASAP7 integrated clock gate

Reset and issue timing
~~~~~~~~~~~~~~~~~~~~~~

Inside the core every reset is synchronous and active high. ``rst_n`` passes a
three-stage synchronizer on ``clk``. ``core_reset`` is the inverted third stage and
resets all core logic. ``port_reset`` is high while the second or the third stage is
asserted and holds ``vl_ready``, ``fl_ready`` and ``pr_valid`` low, so the ports close
a cycle before the logic enters reset. ``rst_cfg_n`` passes a three-stage synchronizer
on ``clk_cfg`` (``cfg_reset``) and another on ``clk`` (``cfg_reset_core``), which
resets the core side of the handshake.

A face is issued in cycle I, with at least one idle cycle between issues. In cycle I
the link input drives the slots on the file's read ports: ports 0, 1 and 2 read
vertices 0, 1 and 2 for setup, ports 3 and 4 read vertices 0 and 1 for lane 0, and
ports 5 and 6 read vertices 1 and 2 for lane 1. In cycle I + 1 port 3 reads vertex 2
for lane 0. Each read port registers its operand, so data read in cycle I is valid in
cycle I + 1. A write in cycle W is seen by reads from cycle W + 1. After cycle I + 1
the face holds no slot. No stage after the issue stalls.

Unit signals
~~~~~~~~~~~~

Every signal below is registered at its source, except where a note says otherwise.
``id`` is a 4-bit face number that counts issued faces modulo 16.

.. list-table::
   :header-rows: 1
   :widths: 28 10 18 44

   * - Signal
     - Width
     - From, to
     - Meaning
   * - ``issue_valid``
     - 1
     - link input, all
     - A face is issued in this cycle (cycle I)
   * - ``issue_id``, ``issue_edges``, ``issue_provoking``, ``issue_tag``
     - 4, 3, 2, 12
     - link input, all
     - Face number and face fields
   * - ``issue_allow``
     - 1
     - dispatch, link input
     - The reorder buffer has three free slots beyond those reserved by issued faces,
       counting every face issued up to the previous cycle
   * - ``face_hold``
     - 1
     - configuration, link input
     - Lower ``fl_ready``; faces already accepted still issue
   * - ``faces_pending``
     - 1
     - link input, configuration
     - A face is accepted and not yet issued or dropped
   * - ``backend_busy``
     - 1
     - dispatch, configuration
     - A face is issued and not all of its primitives are written to the reorder
       buffer
   * - ``vrf_write_enable``, ``vrf_write_slot``, ``vrf_write_data``
     - 2, 2 x 5, 2 x 80
     - link input, file
     - Two write ports; port 1 wins when both name one slot
   * - ``vrf_read_slot``
     - 7 x 5
     - link input, file
     - Read addresses, straight from link input registers
   * - ``vrf_read_data``
     - 7 x 80
     - file, setup and lanes
     - Registered operands
   * - ``vrf_written``
     - ``VRF_ENTRIES``
     - file, link input
     - Slot written since the core reset
   * - ``decision_valid``, ``decision_id``
     - 1, 4
     - setup, dispatch
     - Decision for a face, in cycle I + 6
   * - ``decision_emit``, ``decision_mode``, ``decision_back``
     - 1, 2, 1
     - setup, dispatch
     - The face emits primitives; mode 0 fill, 1 line, 2 point; back-facing
   * - ``bias_valid``, ``bias_id``, ``bias_value``
     - 1, 4, 25
     - setup, lanes
     - The face's bias, signed, in cycle I + 15
   * - ``config_raster``, ``config_snap_bits``
     - 10, 3
     - configuration, setup
     - ``RASTER`` and ``SNAP`` fields
   * - ``config_offset_factor``, ``config_offset_units``
     - 16, 16
     - configuration, setup
     - Offset terms
   * - ``config_line_width``, ``config_credit_limit``
     - 16, 9
     - configuration, lanes and buffer
     - Line width and credit limit
   * - ``error_*``
     - 1 each
     - link input and buffer, configuration
     - One-cycle pulses that set the ``ERROR`` bits
   * - ``prims_sent``
     - 2
     - buffer, configuration
     - Primitives sent in this cycle
   * - ``outstanding``, ``rob_occupancy``
     - 9, 9
     - buffer, configuration
     - ``STATUS`` fields

Settings in ``RASTER``, ``SNAP``, ``LINE_WIDTH`` and the offset registers change only
while no face is between the skid buffer and the reorder buffer, so a unit can read
them at any stage. Setup keeps registered copies of the snap decode, the raster bits and
the offset terms, one cycle behind the registers, because the first face after a write
reaches the snap stage three cycles after it is accepted.
