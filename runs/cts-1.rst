cts-1: first clock tree, stopped in hold repair
===============================================

The clock tree on place-3's database, with the flow of commit 3736b6d. The tree builder
used BUFx12 with clock wires estimated on M5. Before the tree, the four bank clock pins
were taken off the clock; after it, each was joined to the nearest leaf buffer of the
ungated register tree. Repair then read the functional constraints with ``scan_en`` free,
so that it would also see the shift paths between chain neighbors.

Setup repair left -143.1 ps at SS. Hold repair then found 11,712 endpoints below the
20 ps margin and stopped at the buffer limit::

    [INFO RSZ-0046] Found 11712 endpoints with hold violations.
        0 |  0 |     0 | 0 | +0.0% | -166.672 | -117823.750 | u_rob.g_bank[3].u_sram.u_bank/wd_in[9]
    [INFO RSZ-0032] Inserted 15816 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Two causes. The nearest ungated leaves lay 69 and 83 um from the north banks' clock pins,
since the register leaves beside them are gated, so those banks were clocked late and
their inputs missed hold by up to 167 ps. And almost every stitched shift path, a flop's
output wired straight to its neighbor's scan input, missed the hold margin at the fast
corner by a few picoseconds.

The next run (commit 989134a) leaves the bank clocks on the tree builder's own branches
and repairs with ``scan_en`` at 0, as the functional constraints have it. Hold on the
shift paths is then judged only by the shift-mode sign-off.
