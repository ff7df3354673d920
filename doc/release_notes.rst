Claystone-PMX release notes
===========================

Release 1.0
-----------

Release 1.0 of ``pmx`` is commit 551792f, with the RTL frozen at commit 67bd553. It was
built by ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release`` from a fresh clone with an
empty build folder (run rel-1), and ``signoff`` gave SIGNOFF PASS
with the release bars and every own script passed. The same flow, on the
commit before the ECO chain was removed, signed off in run one-5 with the figures of the
README.

The hand-off views are built from the released database by ``make views`` and read back by
``make views-check``. They are not kept in the repository:

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views``
   * - Layout
     - ``pmx.gds``
   * - Abstract
     - ``pmx.lef``
   * - Timing models at SS, TT and FF
     - ``pmx_SS.lib``, ``pmx_TT.lib``, ``pmx_FF.lib``
   * - Netlist
     - ``pmx.v``
   * - Parasitics at SS, TT and FF
     - ``pmx_SS.spef``, ``pmx_TT.spef``, ``pmx_FF.spef``
   * - Constraints of each mode
     - ``pmx_func.sdc``, ``pmx_shift.sdc``, and the flow's ``pmx.sdc``
   * - Insertion delay of each corner
     - ``pmx_SS_insertion.rpt``, ``pmx_TT_insertion.rpt``, ``pmx_FF_insertion.rpt``

The Claystone-PMX integration notes give the figures that the chip needs from these views.

Known limitations
-----------------

- The SRAM banks have a typical timing view only, which stands in at every corner, so the
  paths through them and their power are estimates.
- The drc check of ``signoff`` reads 77 of the die's 384 windows of 10 um in a run. The clock
  gates' via pattern that broke V1.S.2 in runs one-3 and one-4 was read over the whole die
  from the routed DEF of one-5 and is absent; other patterns in unread windows are not known.
- The rtl check proves 10,985 of 11,453 registers' next states; 468 compare points of the
  setup unit rest on 64 random runs of 20,000 cycles.
- Hold at FF is met by 4.3 ps in the block alone. Flat timing of the block inside a chip has
  not been run.
