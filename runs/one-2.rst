one-2: the folded flow judged at global route, with only the tree's leaf cells balanced
======================================================================================

Second attempt at one flow (``PMX_FLOW=one``). As run one-1, it ran the clock-tree and
global-route stages at three threads in a scratch build on route-10's placed database, and no
detailed route, since route-10 held the machine's one detailed route.

Changes against one-1, from its fault:

- the parasitics are estimated again before the tree is measured;
- only the cells that drive sinks (leaf buffers and clock gates, 1,070 of them) may take a
  slower twin, so the trunk keeps its SLVT buffers and the insertion delay;
- hold does not bound a swap, since the hold repair follows.

Results
-------

.. code-block:: text

   clock-tree stage, 6.8 minutes
   [INFO FLW-0946] before balancing: late arrivals 225.8 to 307.5 ps, floor 237.5, 1070 leaf cells, setup -124.1
   [INFO FLW-0947] 35 cells swapped, 0 sinks buffered; late arrivals 237.3 to 307.5 ps
   setup repair   final ... WNS +10.473 (margin 10)
   hold repair    10,732 hold buffers, final WNS -28.463 at u_link_in.g_beat_entry[0].vertex[159]$_DFF_P_/SI

   global-route stage, 20.5 minutes
   Total   4442300  1057137  23.80%   0 / 0 / 0 overflow
   repair_design  18 buffers in 11 nets
   setup repair   final ... WNS +10.130 (margin 10), 202 cells resized (161 threshold-voltage swaps)
   hold repair    253 hold buffers, final WNS +10.009 (margin 10)
   87,354 cells

The balancing reached its target spread of 70 ps at the slow corner, with the 5% derates, on
placement estimates; the trunk kept the insertion delay. Timed again on the global-route
database (placement estimates, clock wires on M5), the late arrivals at SS run from 235 to
307 ps, and setup and hold read +35.9 and +3.1 ps. The hold miss that the clock-tree stage could
not repair within its margin (the scan input of the first register of one chain, -28.5 ps, the
same endpoint and figure as route-10's clock-tree stage) was repaired at global route.

Ports: the scan-out ports meet logic with no buffer of their own (eight ports on this database,
for example ``scan_out[7]``, whose net reaches a scan flop, a NAND2 and an inverter), which
signoff's port_buffers item fails. The chain buffers them in its first ECO stage. The one flow
now does it after the global route's repair (``flow/post_global_route.tcl``).
The global-route stage was run again on the same clock-tree database with that hook (20.4
minutes of routing and repair, 21.4 in all): the repair gave the same figures, and the hook
buffered the eight ports and named six port nets after their ports again:

.. code-block:: text

   [INFO FLW-0953] port scan_out[7] buffered by port_buffer_grt_7
   [INFO FLW-0956] 6 port nets renamed after their ports
   [INFO FLW-0924] 8 ports buffered after the global route's repair
   Total   4442300  1057137  23.80%   0 / 0 / 0 overflow

A read of that database finds no port whose net reaches logic without a buffer of its own.
This global-route database is the input of the detailed route of the next attempt, which has
not run.
