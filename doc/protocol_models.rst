Claystone-PMX protocol models
=============================

Two Murphi models check the protocols of ``pmx`` that are hard to cover by simulation.
The link ordering model covers vertex beats against faces through the vertex register
file. The reorder buffer model covers allocation, lane writes, drain and credits. Both
are cycle models: one rule firing is one ``clk`` cycle, and every decision in a cycle is
made from the registered state at its start. ``murphi/run`` translates both models with
Rumur, compiles the verifiers with ``cc -O2 -mcx16``, runs each with four threads and a
limit of five minutes, and exits non-zero on any failure.

.. list-table::
   :header-rows: 1
   :widths: 20 45 20 15

   * - Model
     - Sizes
     - States
     - Verdict
   * - ``link_order``
     - 3 slots, 2-entry skid buffers, 4 beats, 3 faces per run
     - 10,309,585
     - No error
   * - ``reorder``
     - 2 banks of 2 rows, limit 1 to 3, 12 primitives per run
     - 41,382
     - No error

Link ordering
-------------

The model follows the Claystone-PMX interface, section Vertex register file and the
link contract, and the Claystone-PMX specification, section Reset and issue timing.
The producer builds an API stream of beats, each writing one or two slots, and faces,
each naming two or three written slots. It holds one beat and one face at a time,
raises ``valid`` at a time of its choosing and keeps it up until the transfer. Every
register file entry holds the number of the beat that last wrote it, and every face
carries the beat numbers that API order gives its slots.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Property
     - How it is checked
   * - Face data
     - The reads in cycle I of every named slot, and the read of vertex 2 in cycle
       I + 1, return the beat numbers that API order gives the face
   * - No lost write
     - When all links and stages are empty, every slot holds the last beat that API
       order wrote to it
   * - No deadlock
     - Every state that is not empty has a successor that differs from it (Rumur
       deadlock detection in stuttering mode). Every change moves an item forward, and
       the only way back is the core reset from the empty state, so a state that
       cannot drain would lead to one that only stutters
   * - Review case
     - A cover property requires a reachable state with the beat writing slots 2 and 0
       held for an earlier face, and a later face naming slots 2, 0 and 1 waiting for
       that beat. This is the case of slots 15, 0 and 1 scaled to three slots

Rules
~~~~~

The model checks these rules, which are stated here for the specification.

#. A beat accepted in cycle t is ordered after every face accepted up to and including
   cycle t. A face accepted in cycle t is ordered after every beat accepted before
   cycle t.
#. The beat at the head of the vertex skid buffer writes the file in cycle W unless a
   face ordered before it that names one of its slots is still in the face skid
   buffer, or is in its cycle I and reads one of the beat's slots as vertex 2.
   Because a write in cycle W is seen from cycle W + 1, the reads in cycle I and the
   read of vertex 2 in cycle I + 1 do not hold the slot in those cycles.
#. The face at the head of the face skid buffer is loaded for issue only when no beat
   ordered before it that writes one of its slots is still in the vertex skid buffer.
   A beat that writes in the same cycle still holds the face back, so the face reads
   one cycle later than the earliest possible, and the decision uses registered state
   only.
#. Issues are at least two cycles apart, and after cycle I + 1 the face holds no slot.
#. The producer may present a beat in the cycle in which the last earlier face that
   reads the old contents of its slots is accepted. Rule 1 then orders the face first.
   A face may not be presented until the cycle after the beats it references are
   accepted.

Left out
~~~~~~~~

The slot errors (a slot of ``VRF_ENTRIES`` or more, an unwritten slot, both vertices
of a beat in one slot), the configuration hold of ``fl_ready`` and the core reset are
not modeled. ``issue_allow`` is a free input. A beat is the set of slots it writes, so
the order of its two vertices is not modeled, and only the slot of vertex 2 is kept
from the order within a face. The marks of rule 1 stand for whatever the RTL keeps per
skid buffer entry, and the model only requires that it orders the entries the same
way. A run with 4 beats and 4 faces passes with 30,759,400 states but takes over three
minutes, and 5 beats with 3 faces does not finish in five minutes.

Reorder buffer
--------------

The model follows the Claystone-PMX interface, section Primitive link, and the units
``pmx_dispatch`` and ``pmx_rob`` of the specification. Dispatch allocates the
primitives of one face to consecutive slots in API order, one to three at a time,
with lane 0 taking edges 0 and 2 and lane 1 edge 1. Each lane writes its primitives in
order, one a cycle, at times of its choosing. Every slot holds the number of its
primitive. The rasterizer returns up to two credits a cycle for the primitives it
holds. ``CREDIT_LIMIT`` may be written with any value from 1 to 3 in any cycle,
including one below the outstanding count.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Property
     - How it is checked
   * - Order
     - Every primitive sent is the next in allocation order, and every bank read
       returns the primitive that the slot was allocated to
   * - Nothing lost or duplicated
     - No lane writes a slot whose primitive has not left, and when the buffer is
       empty every allocated primitive has been sent exactly once
   * - Credit limit
     - No send takes the outstanding count above the limit in force for that cycle,
       and the outstanding count always equals the primitives the rasterizer holds
   * - No deadlock
     - From every state the buffer can drain and all credits can come back (Rumur
       liveness). A rule can freeze the limit, so the drain may not depend on a later
       limit write
   * - Coverage
     - Cover properties require a limit below the outstanding count and two
       primitives sent in one cycle

Rules
~~~~~

#. Slot s lies in bank s mod B, so two consecutive slots are in different banks and
   can be read in one cycle.
#. Lane writes come before drain reads on a bank. When both lanes write one bank in a
   cycle, lane 0 writes and lane 1 holds its write for the next cycle.
#. A lane write that wins its bank and carries the next primitive to leave goes
   straight into the output registers when there is room, and then sets no valid bit
   and writes no bank.
#. In each cycle the buffer reads up to the next two primitives in order from banks
   that no lane writes. Data read but not loaded into the output registers in the
   next cycle is dropped and read again. Nothing between the banks and the output
   registers holds a primitive that has not been charged against credits, so a limit
   write needs no drain and completes at once.
#. The output registers are loaded in cycle t for the sends of cycle t + 1, with at
   most the limit written in cycle t minus the outstanding count after the sends and
   credit returns of cycle t.
#. A slot is free once its primitive is loaded into the output registers.

Left out
~~~~~~~~

Face setup and lane latency are not modeled, so lanes may write at any time after
allocation. Allocation takes only the slots a face needs, without the three-slot
reservation of ``issue_allow``, and faces may be allocated in every cycle. The sizes
are scaled down from four banks of 64 rows and limits up to 256. Credit underflow,
the registering of ``pr_credit`` and the core reset are not modeled.

Counterexamples
---------------

Each alternative below was run against the model by changing one rule, and the model
rejected it. The last column is the test case the bench needs for each.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Alternative
     - Model result
     - Test case
   * - A beat waits for every face in the skid buffer that names its slots,
       whatever the order of acceptance
     - Deadlock
     - Beat writing slots 15 and 0 held by an earlier face naming slot 0, then face
       naming 15, 0, 1 accepted behind it; both links keep moving and the later face
       carries the beat's vertices
   * - A beat accepted in the cycle of a face counts as earlier
     - Face data wrong
     - Face naming slots 1 and 2 accepted in the same cycle as a beat writing slots 0
       and 1; the face's primitives carry the old vertex of slot 1
   * - The face in cycle I does not hold its vertex 2 slot
     - Face data wrong in cycle I + 1
     - Face with vertex 2 in slot 2, next beat writing slots 0 and 2 ready as the face
       issues; lane 0's vertex 2 matches setup's, checked by a line face with edge 2
       flagged
   * - The producer presents a face in the cycle its beat is accepted
     - Face data wrong
     - Producer check in the bench that fails a run in which a face is presented in
       the cycle in which a beat it references is accepted
   * - The output registers are loaded against the limit before the write of the
       same cycle
     - Send above the limit
     - ``CREDIT_LIMIT`` lowered from 32 to 1 while two primitives are ready and no
       credits are outstanding; at most one primitive is outstanding from the cycle
       after the write takes effect
   * - The output registers are loaded without counting the primitives sent in the
       same cycle
     - Send above the limit
     - ``CREDIT_LIMIT`` of 1 with a two-edge line face and credits held back; the
       second primitive leaves only in the cycle after the first credit returns
   * - A bypassed lane write also sets the slot's valid bit
     - Lane write over an undrained slot
     - A long run of faces with credits returned at once, so that most primitives
       take the bypass, through more than one wrap of the buffer; each primitive
       leaves exactly once and ``PRIM_COUNT`` equals the primitives expected
   * - A credit returned in the cycle of a send is dropped
     - Outstanding count differs from the rasterizer's
     - ``pr_credit`` set in cycles in which ``pr_valid`` is set, many times over with
       ``CREDIT_LIMIT`` of 2; ``STATUS`` shows an outstanding count of 0 when idle and
       the stream never stalls
