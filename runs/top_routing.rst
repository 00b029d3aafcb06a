==============================
Top Routing and First Sign-off
==============================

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

3 Second run and sign-off
=========================

Run R6 has both fixes. Detailed routing fell from 14,672 markers to none.
The ECO round found +25.2 ps setup, +2.3 ps hold and 68 slew misses on the
extracted layout, repaired them and then crashed in detailed routing::

    Error: checkConnectivity break, net wbrow_valid
    make[1]: *** [/opt/orfs/flow/Makefile:839: run] Error 139

Its extraction had run in the same session and left wires that detailed
routing could no longer read (1,622 broken nets). The round now checks in
one session and repairs in a second one on a fresh copy of the database,
with the first one's SPEF. The finish stage and the sign-off run S6 were
made on the routed database without the ECO. S6 gave SIGNOFF FAIL with 23
checks passed; the following table gives its main figures.

================================ ================================
Figure                           S6
================================ ================================
Setup slack, func, SS            +35.6 ps
Hold slack, func, FF             +0.7 ps
Hold slack, shift, SS and FF     -3.3 ps and -2.3 ps (9 endpoints)
Slew over Liberty's limit, SS    60 pins, worst 375.5 ps
Static IR drop, VDD and VSS      4.55% and 6.20% (share 2.25%)
DRC, LVS, routing                passed
Clock skew, port register skew   87 ps, 40 ps
Utilization                      65.4%
Cells as placed, all levels      101,916 (own count), 30,016 top
================================ ================================

The failing checks are listed in ``signoff/pending`` with their figures:
IR, the shift-mode hold and the slews (which the ECO round repairs), and a
comparison with the RTL that differs on two registers and two bank inputs.
Two more failed on configuration: the unused APB bits (bit 15 and bits 31
to 25 of the data buses, and ``paddr[1:0]``) needed ``[[allow]]`` entries,
and a shift-mode crossing entry for the resets matched nothing, since the
shift SDC times both resets as synchronous inputs. Run S7 (``--only
structure,crossings``) passed both after the entries were added and the
shift-mode one removed. The own checks on R6 and the R4 bank gave the following results.

================================ =========================================
Check                            Result
================================ =========================================
Flat timing                      func setup at SS -25.1 ps (7 paths into
                                 u_bank3), shift hold at FF -1.0 ps (one
                                 path), all else met
Clock slew, top                  95.9 ps at SS on the clock port's net,
                                 against 60 ps
Scan shift                       all 24 chains pass
SLVT share                       bank 23.5%, top 8.3%, whole 19.0%
Utilization and channel          bank 50.3%, plain channel 9.81 um
Four-state reset, netlists       nine scan outputs unknown
Idle power                       10.5% of full load (5.67 of 53.83 mW,
                                 standard cells)
================================ =========================================

4 ECO round and third sign-off run
==================================

The two-session ECO round ran on a copy of R6's routed database (run R7):
repair resized 18 cells and inserted 33 buffers for 147 slew misses and 189
hold buffers for 176 endpoints, and detailed routing of the 806 touched nets
ended with no marker. The finish stage and sign-off run S8 on it gave
SIGNOFF OPEN with 25 checks passed, every failure on the pending list. The
following table compares it with S6.

================================ ================ ================
Figure                           S6 (R6)          S8 (R7)
================================ ================ ================
Setup slack, func, SS            +35.6 ps         +36.6 ps
Hold slack, func, FF             +0.7 ps          +3.9 ps
Hold slack, shift, SS            -3.3 ps          +3.7 ps
Hold slack, shift, FF            -2.3 ps (8)      -0.4 ps (1)
Slew over 320 ps, SS             60 pins          6 pins
Static IR drop, VSS              6.20%            6.20%
DRC markers                      0                0
================================ ================ ================

Flat timing on R7 with the R4 bank still misses setup into ``u_bank3`` by
25.1 ps and shift-mode hold at FF by 1.0 ps, with functional hold at FF at
+8.1 ps. The ECO round was run by hand in the stage's two sessions on a copy
of the build; ``make top`` runs it as its ECO stage.
