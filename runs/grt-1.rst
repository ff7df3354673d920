grt-1: global route of cts-2
============================

Global routing of cts-2's database with the platform's layer adjustment of 0.25 on M2 to
M7, eight threads. It routed 88,612 nets in 6.5 minutes with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              728796        316743           43.46%             0 /  0 /  0
    M3              982601        332718           33.86%             0 /  0 /  0
    M4              756551        186723           24.68%             0 /  0 /  0
    M5              785488        116812           14.87%             0 /  0 /  0
    M6              565309         59003           10.44%             0 /  0 /  0
    M7              567690         33201            5.85%             0 /  0 /  0
    Total          4386435       1045200           23.83%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 739286 um

On global-route parasitics the flow's timing before its repair was a setup WNS of
-176.9 ps at SS over 683 endpoints, worst again at setup's slope digit products::

    [INFO RSZ-0094] Found 683 endpoints with setup violations.
       0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -176.860 | -62811.8 | -36235.8 | 683 | u_setup.slope_low_12\[38\]$_DFF_P_/D

That repair was still running when the session stopped, so no slack after it is reported. Detailed routing, fill, GDS and the complete
``signoff`` run were not started: the timing misses of cts-2 (setup -147 ps at SS, hold
-66 ps at FF) are not close enough to met to justify detailed routing yet.
