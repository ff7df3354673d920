Claystone-PMX interface
=======================

The block ``pmx`` is a polygon-mode expander. It takes screen-space vertices and faces
from the viewport-transform neighbor and sends triangles, wide-line quads and
point-sprite quads to the rasterizer in API order. This document gives what is seen at
the ports and in the configuration registers, in enough detail to verify the block
from. Numbers are decimal unless written with a ``0x`` prefix or as a Verilog literal.

Ports
-----

All link ports are timed on ``clk``. Every output is driven by a flop, except
``vl_ready``, ``fl_ready`` and ``pr_valid``, which are AND gates of ``clk`` flops. Every
input lands in a flop before any decision is made on it.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 ns
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin
   * - ``clk_cfg``
     - in
     - 1
     - Configuration clock, nominally 5.0 ns or slower, asynchronous to ``clk`` at any
       phase. It may stop while ``cfg_req`` and ``cfg_ack`` are both low.
   * - ``rst_cfg_n``
     - in
     - 1
     - Configuration reset, active low, asynchronous at the pin
   * - ``vl_valid``
     - in
     - 1
     - A vertex beat is presented
   * - ``vl_ready``
     - out
     - 1
     - The vertex link can take a beat
   * - ``vl_write``
     - in
     - 2
     - Bit i set: vertex i of the beat is written
   * - ``vl_slot``
     - in
     - 10
     - Slot of vertex 0 in bits 4:0, of vertex 1 in bits 9:5
   * - ``vl_vertex``
     - in
     - 160
     - Vertex 0 in bits 79:0, vertex 1 in bits 159:80
   * - ``fl_valid``
     - in
     - 1
     - A face is presented
   * - ``fl_ready``
     - out
     - 1
     - The face link can take a face
   * - ``fl_face``
     - in
     - 32
     - Face record
   * - ``pr_valid``
     - out
     - 2
     - Primitives sent in this cycle; bit 0 is the older, ``2'b10`` never occurs
   * - ``pr_data``
     - out
     - 512
     - Primitive 0 in bits 255:0, primitive 1 in bits 511:256
   * - ``pr_credit``
     - in
     - 2
     - Each set bit returns one credit
   * - ``cfg_req``
     - in
     - 1
     - Configuration request, four-phase
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 6
     - Register address
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - Configuration acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid while ``cfg_ack`` is high, and zero then for a write
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

A transfer on the vertex or face link takes place at a rising edge of ``clk`` at which
both ``valid`` and ``ready`` are high. ``valid`` may rise at any time, and the source
holds the payload stable until the transfer. ``ready`` may fall without a transfer.

Vertex record
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Format
   * - 23:0
     - x
     - Two's complement, 8 fraction bits (1/256 pixel)
   * - 47:24
     - y
     - Two's complement, 8 fraction bits
   * - 71:48
     - z
     - Unsigned normalized depth, 0 to 2\ :sup:`24` - 1
   * - 79:72
     - size
     - Unsigned point size in pixels, 2 fraction bits

Face record
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - slot0
     - Slot of vertex 0
   * - 9:5
     - slot1
     - Slot of vertex 1
   * - 14:10
     - slot2
     - Slot of vertex 2
   * - 17:15
     - edges
     - Bit i flags edge i, which runs from vertex i to vertex (i + 1) mod 3
   * - 19:18
     - provoking
     - Provoking vertex, passed to the triangle record
   * - 31:20
     - tag
     - Face tag, copied into every primitive of the face

Primitive record
----------------

Every primitive is 256 bits. Bits 15:0 are common to all kinds.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - kind
     - 0 triangle, 1 line quad, 2 point quad
   * - 3:2
     - index
     - Edge of a line quad, vertex of a point quad, 0 for a triangle
   * - 15:4
     - tag
     - The face tag

A triangle carries its three vertices with biased depth.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 16
     - back
     - 1 if the face is back-facing
   * - 18:17
     - provoking
     - The face's provoking vertex
   * - 39:19
     - zero
     - Always 0
   * - 111:40
     - vertex 0
     - x in 23:0, y in 47:24, biased z in 71:48 of the field
   * - 183:112
     - vertex 1
     - As vertex 0
   * - 255:184
     - vertex 2
     - As vertex 0

A quad carries four corners, in order around its outline, and two depths.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:16
     - corner 0
     - x in 23:0, y in 47:24 of the field
   * - 111:64
     - corner 1
     - As corner 0
   * - 159:112
     - corner 2
     - As corner 0
   * - 207:160
     - corner 3
     - As corner 0
   * - 231:208
     - za
     - Biased depth of corners 0 and 1
   * - 255:232
     - zb
     - Biased depth of corners 2 and 3

Vertex register file and the link contract
------------------------------------------

A beat writes up to two vertices into the vertex register file, which has
``VRF_ENTRIES`` slots (12 in this release). A face reads three slots. The producer keeps
to this contract:

* It presents a face only after every vertex beat that the face references has been
  accepted.
* It presents a vertex beat that overwrites a slot only after every earlier face that
  reads the old contents of that slot has been accepted.

Inside the block the order of acceptance decides. A face reads the contents written by
the last beat accepted before it. A beat accepted in the same cycle as a face counts as
accepted after that face, so the face reads the slot's old contents. A beat never waits
for a face accepted after it, and a face never waits for a beat accepted after it, so
both links keep moving while the producer keeps to the contract.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Beat and face accepted in one cycle, the face names a slot of the beat
     - The face reads the old contents, and the write waits for that read
   * - Both vertices of a beat are written to one slot below ``VRF_ENTRIES``
     - ``ERROR.BEAT_SAME_SLOT`` is set and vertex 1 is stored
   * - A beat names a slot of ``VRF_ENTRIES`` or more
     - ``ERROR.VERTEX_SLOT`` is set and that vertex is not stored; the other vertex of
       the beat is stored
   * - A face names a slot of ``VRF_ENTRIES`` or more
     - ``ERROR.FACE_SLOT`` is set and the face is dropped
   * - A face names a slot that no beat has written since the core reset
     - ``ERROR.FACE_UNWRITTEN`` is set and the face is dropped

The slot field of a vertex whose ``vl_write`` bit is clear is ignored. A dropped face
emits nothing and is not counted in ``FACE_COUNT``. When a face names
both an out-of-range slot and an unwritten one, only ``ERROR.FACE_SLOT`` is set.

Face processing
---------------

For each accepted face that is not dropped, the block computes the signed area of the
snapped vertices, from it the facing, and from the configuration the culling and the
polygon mode. The arithmetic is defined exactly in the specification, section Face
setup arithmetic, and the reference model follows it bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Mode
     - Primitives, in this order
   * - fill
     - One triangle, unless the area is zero
   * - line
     - One line quad for each flagged edge, edge 0 first
   * - point
     - One point quad for vertex i for each flagged edge i, edge 0 first

A culled face emits nothing, and neither does a fill face of zero area or a line or
point face without a flagged edge. Such faces count in ``CULL_COUNT``.

Every emitted depth is the vertex depth plus the face's bias, saturated to the range 0
to 2\ :sup:`24` - 1. The bias is zero unless the offset enable of the face's mode is set
in ``RASTER``. Triangles carry the vertex coordinates as received; the snapped
coordinates serve only the area.

A line quad for edge i runs from vertex a = i to vertex b = (i + 1) mod 3. Let dx and
dy be the differences of b's and a's coordinates as received, and H the half width,
``LINE_WIDTH`` shifted right by one bit, in units of 1/256 pixel. The edge is x-major
when abs(dx) >= abs(dy).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - x-major edge
     - y-major edge
   * - 0
     - (xa, ya - H), depth za
     - (xa - H, ya), depth za
   * - 1
     - (xa, ya + H), depth za
     - (xa + H, ya), depth za
   * - 2
     - (xb, yb + H), depth zb
     - (xb + H, yb), depth zb
   * - 3
     - (xb, yb - H), depth zb
     - (xb - H, yb), depth zb

A point quad for vertex v has the half size H = size x 32 (size in quarter pixels,
H in 1/256 pixel) and the corners (x - H, y - H), (x + H, y - H), (x + H, y + H) and
(x - H, y + H), with za = zb = the biased depth of v.

Every corner coordinate of a line or point quad saturates to the 24-bit two's
complement range.

Primitive link
--------------

Primitives leave in API order: faces in the order of acceptance, and within a face in
the order given above. Up to two primitives leave in a cycle, the older on bits 255:0.

The link is credited. The block counts the primitives that it has sent and whose
credits have not come back (the outstanding count), and it sends a primitive only
while the outstanding count is below ``CREDIT_LIMIT``. In a cycle it sends at most
``CREDIT_LIMIT`` minus the outstanding count. A set bit of ``pr_credit`` returns one
credit, so up to two come back in a cycle.

A primitive is sent at the clock edge that samples it on ``pr_valid``, and a credit is
returned at the edge that samples its bit of ``pr_credit``. A credit counts for the
sends from the fourth edge after its return: at each edge the block sends at most two
primitives and at most ``CREDIT_LIMIT`` less the primitives sent at earlier edges plus
the credits returned four or more edges earlier. With the pipeline empty (``STATUS`` bit
18) and ``CREDIT_LIMIT`` not written, it sends exactly the smallest of two, the
primitives waiting in the reorder buffer and that count. While faces are in the
pipeline, lane writes take the banks first and fewer may leave. A credit returned at the
edge after its primitive is sent therefore pays for a send five edges after that send,
so two primitives a cycle need a ``CREDIT_LIMIT`` of 10 or more.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Credit returned in the cycle of a send
     - Both count: the new outstanding count is the old count plus the primitives sent
       minus the credits returned
   * - More credits returned than are outstanding (before the cycle's sends)
     - ``ERROR.CREDIT_UNDERFLOW`` is set and the surplus is ignored
   * - ``CREDIT_LIMIT`` written below the outstanding count
     - No primitive is sent until the count falls below the new limit

The rasterizer's input buffer and its credit return are reset with ``rst_n``. While
the core is in reset, ``pr_valid`` is ``2'b00`` and ``pr_credit`` is ignored, and the
outstanding count restarts at zero.

Configuration port
------------------

The port is a four-phase handshake on ``clk_cfg``. The front end sets ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``, and holds them stable until it
sees ``cfg_ack`` high. The block raises ``cfg_ack`` when the access is complete, with
``cfg_rdata`` valid for a read. The front end then lowers ``cfg_req``, and the block
lowers ``cfg_ack``. A new request may be raised once ``cfg_ack`` is low.

The request register and the field registers load together on the ``clk_cfg`` edge
that first samples ``cfg_req`` high, and the fields then hold until the acknowledge.
The core captures them two to three ``clk`` periods later, so the 1.0 ns maximum delay
between the clocks is required for the capture. The core works from that copy.

A read completes at once. A write to ``CREDIT_LIMIT`` also completes at once and
applies to the next cycle's sends. Any other write lowers ``fl_ready``, waits until
every face already accepted, the face skid buffer included, has left face setup,
dispatch and the lanes, updates the register and then completes. Every face accepted
before ``fl_ready`` falls for the write therefore uses the old settings, and every
face accepted after it uses the new ones. The write waits for room in the reorder
buffer where a face in the skid buffer needs it, so it can wait for credits.

Registers
---------

Registers are 32 bits wide and live in the core domain. Unlisted bits read as zero and
ignore writes. An unlisted address reads as zero and ignores writes, and the access is
acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 14 52

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x504D0C01
     - 31:16 0x504D, 15:8 ``VRF_ENTRIES``, 7:0 revision 1
   * - 0x01
     - ``RASTER``
     - RW
     - 0
     - 0 ``FRONT_CW``, 2:1 ``CULL``, 4:3 ``MODE_FRONT``, 6:5 ``MODE_BACK``,
       7 ``OFFSET_FILL``, 8 ``OFFSET_LINE``, 9 ``OFFSET_POINT``
   * - 0x02
     - ``SNAP``
     - RW
     - 4
     - 2:0 ``SNAP_BITS``, fraction bits removed by rounding before the area
   * - 0x03
     - ``LINE_WIDTH``
     - RW
     - 0x0100
     - 15:0 line width in pixels, unsigned, 8 fraction bits
   * - 0x04
     - ``OFFSET_FACTOR``
     - RW
     - 0
     - 15:0 slope factor, signed, 8 fraction bits
   * - 0x05
     - ``OFFSET_UNITS``
     - RW
     - 0
     - 15:0 constant term in depth units, signed, 8 fraction bits
   * - 0x06
     - ``CREDIT_LIMIT``
     - RW
     - 32
     - 8:0 credit limit, 1 to 256
   * - 0x07
     - ``ERROR``
     - W1C
     - 0
     - Sticky error bits, see below
   * - 0x08
     - ``FACE_COUNT``
     - RO
     - 0
     - Faces accepted and not dropped, modulo 2\ :sup:`32`
   * - 0x09
     - ``CULL_COUNT``
     - RO
     - 0
     - Faces counted in ``FACE_COUNT`` that emitted nothing, modulo 2\ :sup:`32`
   * - 0x0A
     - ``PRIM_COUNT``
     - RO
     - 0
     - Primitives sent, modulo 2\ :sup:`32`
   * - 0x0B
     - ``STATUS``
     - RO
     - 0x00040000
     - 8:0 outstanding count, 17:9 reorder buffer occupancy, 18 pipeline empty: no
       accepted face waits for issue or has primitives still to write into the reorder
       buffer (primitives may wait in the buffer for credits)

``RASTER`` fields: a face is counter-clockwise when its signed area is positive.
With ``FRONT_CW`` clear, counter-clockwise faces are front-facing, and with it set,
clockwise faces are. A face of zero area is front-facing. ``CULL`` bit 0 culls
back-facing faces and bit 1 front-facing ones. ``MODE_FRONT`` and ``MODE_BACK`` give
the polygon mode for each facing: 0 fill, 1 line, 2 point; 3 acts as fill.

``CREDIT_LIMIT`` accepts 1 to 256. A write whose data, read as a 32-bit unsigned
number, is 0 or more than 256 leaves the limit
unchanged, sets ``ERROR.CREDIT_LIMIT`` and is acknowledged. A limit of zero would let
the reorder buffer fill with nothing draining, and a later write would then wait for
ever for the faces in the skid buffer.

``ERROR`` bits are set by the events below and cleared by writing 1. An event in the
cycle of a clearing write leaves its bit set.

.. list-table::
   :header-rows: 1
   :widths: 8 25 67

   * - Bit
     - Name
     - Set when
   * - 0
     - ``VERTEX_SLOT``
     - A beat names a slot of ``VRF_ENTRIES`` or more
   * - 1
     - ``FACE_SLOT``
     - A face names a slot of ``VRF_ENTRIES`` or more
   * - 2
     - ``FACE_UNWRITTEN``
     - A face names a slot that has not been written since the core reset
   * - 3
     - ``BEAT_SAME_SLOT``
     - Both vertices of a beat are written to one slot below ``VRF_ENTRIES``
   * - 4
     - ``CREDIT_UNDERFLOW``
     - More credits return than are outstanding
   * - 5
     - ``CREDIT_LIMIT``
     - ``CREDIT_LIMIT`` is written with 0 or more than 256

``STATUS`` and the counters change while traffic flows, so they are compared only when
the block is idle.

Resets
------

Each reset may be asserted alone, at any time, for at least four cycles of its clock.

A core reset alone (``rst_n`` low) closes ``vl_ready``, ``fl_ready`` and ``pr_valid``
one ``clk`` cycle before the core logic enters reset, and opens them no earlier than
the logic leaves it. No handshake completes on the vertex, face or primitive link
while the core is in reset. The reset empties the skid buffers, the pipeline, the lane
queues and the reorder buffer, marks every slot unwritten, clears the outstanding
count and returns every register to its reset value. The configuration handshake
keeps its state: an access that is already acknowledged stays acknowledged until
``cfg_req`` falls, and a write that has not yet updated its register is carried out
once the reset ends, on top of the reset values, and then acknowledged. An access
that reaches the core while it is in reset is served once the reset ends.

A configuration reset alone (``rst_cfg_n`` low) resets only the handshake. ``cfg_ack``
falls. An access that has not yet updated its register is abandoned and never
acknowledged. The core serves the next request only after it has seen the request
low. Registers and traffic are not affected.

Latency and throughput
----------------------

Without contention, that is with every credit returned at the clock edge after its
primitive is sent and ``CREDIT_LIMIT`` at 8 or more and not written, the first
primitive of a face is sampled on ``pr_valid`` at most 28 cycles after the edge at
which the face is accepted. Under the same condition the block accepts one face every
two cycles in every mode, and in line or point mode with every edge flagged it
sustains 1.5 primitives a cycle.
