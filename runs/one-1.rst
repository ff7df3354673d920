one-1: the folded flow judged at global route, with the whole tree balanced at the clock tree
============================================================================================

First attempt at one flow, in which the repairs of the ECO rounds move to where their
violations arise. It ran the clock-tree and global-route stages at three threads in a scratch
build, on the placed database of run route-10 (commit f6e48fa, ``3_place.odb`` copied), while
route-10 ran at twelve. Detailed routing did not run: the machine holds one detailed route at
a time, and route-10 held it.

Changes against the chain (the flow committed as ``PMX_FLOW=one``):

- clock-tree stage (``flow/post_cts.tcl``): design rules repaired to 20% under the slew and
  capacitance limits; late port registers taken off their leaf buffers; the skew rounds' swaps
  (``skew_swaps``) and sink buffers on the tree's placement-estimated parasitics; setup repaired
  with a 10 ps margin and hold with 20 ps;
- global-route stage: the flow's own repair (``SKIP_INCREMENTAL_REPAIR = 0``) with 10 ps of
  setup and hold margin and 20% of slew and capacitance margin.

Results
-------

.. code-block:: text

   clock-tree stage, 22.7 minutes
   [INFO FLW-0943] 702 clock gates of at most 18 flops
   [INFO FLW-0946] before balancing: late arrivals 225.8 to 307.5 ps, floor 237.5, setup -124.1, hold -54.1
   [INFO FLW-0947] 641 cells swapped, 80 sinks buffered; late arrivals 227.0 to 307.9 ps
   setup repair  final ... WNS +10.408   (margin 10)
   hold repair   10,521 hold buffers, RSZ-0064 (not every endpoint within the 20 ps margin)

   global-route stage, 25.0 minutes
   Total   4442301  1056101  23.77%   0 / 0 / 0 overflow
   repair_design  15 buffers in 9 nets, 1 resized
   setup repair   final ... WNS +10.106  (margin 10)
   hold repair    416 hold buffers, final WNS +10.003 (margin 10)
   87,538 cells, design area 18,284 um2 (53%)

The global route has no overflow, and its repair met both margins in 25 minutes at three
threads, against the more than an hour of run grt-1 (that database missed setup by 177 ps).
Route-10's main flow, with no repair at global route, ends its detailed route at -31.7 ps of
setup and -30.9 ps of hold.

Fault: the swaps slowed the trunk
---------------------------------

The swaps read a late arrival that did not follow the slower cells: the first swap, the root
buffer ``clkbuf_0_clk`` from SLVT to LVT, read all 11,778 sinks 31 ps earlier than before it
(225.8-307.5 to 194.5-276.2 ps), so the guard against raising the latest sink passed, and the
trunk's buffers down to the third level took RVT or LVT twins. Timed again on the global-route
database (placement estimates, clock wires on M5), the late arrivals at SS run from 340.5 to
422.2 ps: about 115 ps more insertion than before the swaps, over the 350 ps limit, with the
same spread (82 ps).

The next attempt estimates the parasitics again before it measures, swaps only cells that drive
sinks (leaf buffers and clock gates), and keeps the trunk's SLVT buffers.
