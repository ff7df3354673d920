Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements
and the plan, and again later from the requirements and the plan alone. Each row
gives a failing case that was shown on the plan, its severity, the fix that the
specification now carries, and the test or run that covers it. Bench runs are named
by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Independent-triangle list with 16 entries. A beat writing slots 15 and 0 is
       held because face 0 still reads slot 0, and a later face naming 15, 0 and 1
       holds slot 0 while it waits for that beat. Neither link moves again.
     - serious
     - Acceptance order decides. A beat waits only for faces accepted before it that
       still read its slots, and a face waits for a beat's write only if the beat was
       accepted before it and names one of its slots.
     - ``test=review`` (case deadlock_list), ``test=rates`` (list), the link-ordering
       protocol model
   * - R2
     - Back-face culling on a strip. A culled face never reads for a lane, so its
       slots were never released and the next beat over them waited for ever. Zero-area
       fill faces and line faces without a flagged edge did the same.
     - serious
     - Setup and both lanes read in the two cycles after issue for every face, and a
       slot is free after the second read, whatever the face emits.
     - ``test=review`` (case cull_strip)
   * - R3
     - Lanes reading as late as the bias hold a slot about 14 cycles, so a list of
       independent triangles reaches only 0.33 to 0.38 faces a cycle with 16 entries.
     - serious
     - Lanes read with setup and keep operands in queues about eight faces deep. A
       slot is held for about three cycles.
     - ``test=rates``, figure ``list_faces_per_kcycle``
   * - R4
     - Line strip after a 20-cycle credit stop. The drain takes two banks, the lane
       writes of the next slots stall, and a quad joins the next face's bias.
     - serious
     - Lane writes have priority and never stall, the drain reads only head slots
       whose banks are free, the bias is matched by face, and a face is admitted only
       with three free slots.
     - ``test=review`` (cases line_long, point_long with stops of 20 and 200 cycles),
       the reorder protocol model
   * - R5
     - Credits withheld, two faces of one draw in the face skid buffer, and a cull-mode
       write for the next draw. The write updated after the pipeline emptied but
       before the skid-buffer faces left, so they used the new mode.
     - moderate
     - A write lowers ``fl_ready`` and updates only after every accepted face, the skid
       buffer included, has left the lanes.
     - ``test=config``
   * - R6
     - Configuration reset in mid-write with credits withheld. The core later served
       the next request from the pins with stale fields and stale read data, and the
       registers took a reset synchronized on the wrong clock.
     - serious
     - ``rst_cfg_n`` is synchronized on ``clk`` too. The core captures the request
       fields, abandons an unfinished access at a configuration reset, and serves again
       only after seeing the request low. Registers follow the core reset.
     - ``test=reset_cfg``, ``signoff`` crossings
   * - R7
     - Core reset with credits withheld. A lane stage behind a closed clock gate kept
       its primitive and wrote it after the reset.
     - serious
     - Every clock-gate enable includes the domain's synchronized reset.
     - ``test=reset_core``, ``signoff`` gate-level runs from all ones
   * - R8
     - ``rst_n`` falls with ``vl_valid`` high. The ready flop is still high at the next
       edge, so a beat is accepted and then lost to the reset.
     - serious
     - Three reset stages. The port handshake flops are held by the second or third
       stage, so ports close a cycle before the logic resets and open no earlier than
       it leaves.
     - ``test=reset_core`` with its no-handshake-in-reset assertion
   * - R9
     - Credit limit lowered from 32 to 16 with 20 outstanding, or written to 0 and then
       restored. The first overran the rasterizer and the second never completed.
     - moderate
     - The limit applies at once without a drain, and a return at a count of zero is
       an error.
     - ``test=review``, ``test=config``
   * - R10
     - A core reset alone reloaded 32 credits while the rasterizer still held 32
       primitives.
     - moderate
     - The rasterizer's buffer and credit return are reset with ``rst_n``, and
       ``pr_credit`` is ignored during reset.
     - Claystone-PMX interface, section Primitive link; the bench's rasterizer model
       resets with ``rst_n``
   * - R11
     - The ``clk_cfg`` scan chain can end on a synchronizer's first stage after
       stitching by placement.
     - moderate
     - Stitching keeps each synchronizer's stages in order and never ends a chain on a
       first stage.
     - The chain check in ``scripts/check_floorplan.tcl`` and ``signoff`` crossings, both
       passing on run place-3's database; the shift simulation flushes every chain
   * - R12
     - The core was sized from the synthesized area, but the swap to scan flops adds
       about 0.073 um\ :sup:`2` a flop, so the floorplan started near 51%.
     - moderate
     - Utilization is taken after the scan swap.
     - The floorplan and scan target check
   * - S1
     - Each ``cfg_`` input may arrive up to 2.0 ns after its ``clk_cfg`` edge. With the
       request going straight into the ``clk`` synchronizer, the core could capture a
       field bit that reached it after the capture edge.
     - serious
     - The request and its fields are registered on ``clk_cfg`` before the crossing:
       the request register and the field registers load together on the ``clk_cfg``
       edge that first samples ``cfg_req`` high, and the fields then hold until the
       acknowledge. The core captures them two to three ``clk`` periods later, so the
       1.0 ns maximum delay between the clocks is required for the capture.
     - ``signoff`` crossings and timing; ``test=config``
   * - S2
     - A core reset after an acknowledged write, with ``cfg_req`` still high. The core
       served the held request again over the reset values, and a request that fell
       during the synchronizer delay could be captured with changed fields.
     - serious
     - The core side of the handshake is reset only by ``rst_cfg_n``. An acknowledged
       access stays acknowledged across a core reset, and an unfinished write
       completes after it.
     - ``test=reset_core``
   * - S3
     - A credit limit of 0 with faces still arriving fills the reorder buffer. The next
       write waits for a face in the skid buffer that waits for slots, and the limit
       can no longer be restored.
     - serious
     - The smallest credit limit is 1. A write of 0 leaves the limit unchanged, sets an
       error bit and is acknowledged.
     - ``test=config``

Budgets that were recomputed and held in the first review: the outline and the bank
group with its channel, pins per edge, the register-file read at 24 entries, the area
products in two stages, the Newton step, the drain path, the port budgets, the
19-cycle latency and static IR drop. Clock insertion was estimated at about 320 ps
against 350 ps, which is tight but was not shown to fail.
