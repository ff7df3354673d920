grt-2: global route of cts-3 with M2 and M3 in reserve
=======================================================

Global routing of run cts-3's database with the flow of commit c9ab7e4: 45% of M2 and 30% of
M3 held in reserve (``flow/pre_global_route.tcl``), 20% on M4 to M7, and no timing repair at
this stage. Fourteen threads, under two minutes of routing.

The reserve follows the first detailed route, of run cts-2's database (flow 989134a, 25%
reserve on every layer), which was stopped after an hour: its first pass ended with 25,976
violations, 7,935 of them end-of-line keep-outs on M2, with 162 mm of wire on M2 and 505,327
vias from M2 to M3.

Results
-------

::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2        535933   263189     49.11%          0
    M3        927436   332217     35.82%          0
    M4        784773   249639     31.81%          0
    Total    4383566  1087066     24.80%          0
    Total wirelength: 774246 um

The flow's global-route report (slow and fast libraries loaded together, global-route
parasitics) gives a setup WNS of -141.6 ps and a TNS of -11.5 ns, against -121.0 ps and
-2.3 ns with placement parasitics after the tree. Antenna checking found no net or pin
violation. Hold was not reported at this stage.

Detailed routing of this database was started with fourteen threads and stopped after its
first pass (about 30 minutes), which ended with 24,437 violations, again mostly end-of-line
keep-outs and rechecks on the lowest routing layer. The reserve did not bring that count down,
and setup was still 121 ps short, so the route was not continued. The cause of the low-layer
violations (pin access of the ASAP7 cells, the hold buffers' density, or the reserve itself)
is not yet known.
