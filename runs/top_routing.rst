======================
Top Routing, First Run
======================

1 Run
=====

Run R5 took the top on the bank of routing R4 through the clock step,
global routing and detailed routing at 10 threads. The clock step hung the
four bank clock pins on the root net, for a target of the top's mean
arrival less the bank's mean latency, and met +14.4 ps setup and +10.7 ps
hold on placement parasitics after 3,112 hold buffers. Global routing used
24.5% of M2 to M7 with no overflow, and its repair added 501 hold buffers
for 588 endpoints.

Detailed routing fell from 13,944 markers in its first pass to 37 in its
eighth and stayed there through the stubborn-tile passes, so the run was
stopped at the 24th pass. The markers were of two kinds::

    violation type: Metal Spacing
        srcs: net:acc0_addend[287] net:VDD
        bbox = (0.0000, 157.9110) - (0.1710, 157.9520) on Layer M6
    violation type: Metal Spacing
        srcs: inst:u_staging_queue.g_buffer\[0\].u_ram.u_macro
              net:u_staging_queue.g_buffer\[1\].u_ram.read_data\[0\]
        bbox = (260.6040, 129.3120) - (260.6400, 129.3600) on Layer M4

2 Fix
=====

The west accumulate pins on M6 sat at x 0, where the core grid's M6 straps
ended at the die's edge. The core now stands 1.08 um inside the die at the
west and east edges, which also narrows the plain channel to 9.81 um. The
two staging buffers abutted, and the upper one's lowest pin lay within the
spacing of the lower one's obstruction; they now stand 0.96 um apart. Run
R6 has both fixes, and the bump feed points were written again from its
grid, whose straps moved with the core.
