Claystone-PMX specification
===========================

``pmx`` is the polygon-mode expander of a GPU raster engine. For every face it decides
the facing, applies culling, picks fill, line or point mode, computes the polygon
offset bias once, and expands the face into a triangle, wide-line quads or
point-sprite quads that leave in API order. The block is one hardened partition in
ASAP7 at 1.0 GHz, instantiated unchanged in each of the chip's twelve raster engines.
The ports, records, registers and the outcome of every conflict are given in the
Claystone-PMX interface document, which this specification does not repeat.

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
     - Decision for a face, in cycle I + 5
   * - ``decision_emit``, ``decision_mode``, ``decision_back``
     - 1, 2, 1
     - setup, dispatch
     - The face emits primitives; mode 0 fill, 1 line, 2 point; back-facing
   * - ``bias_valid``, ``bias_id``, ``bias_value``
     - 1, 4, 25
     - setup, lanes
     - The face's bias, signed, in cycle I + 12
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
while no face is between the skid buffer and the reorder buffer, so units read them
directly at any stage.
