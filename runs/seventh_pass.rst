=============================================================
Seventh Pass, Runs E3, R26, R27, S23 and S24
=============================================================

1 Changes
=========

The seventh pass made two changes aimed at the two causes that left the
sixth pass open, and then ran one ``make signoff`` at commit ``1f2defd``
from a fresh clone with an empty build folder (started 08:53). The changes
are listed in the following table.

=================================== ============================================
Change                              Cause
=================================== ============================================
the flow's -10 ps minimum input     S22 missed setup at SS by 3.9 ps from
delay stays on ``wbrow_ready`` and  ``wbreq_count[1]`` to
the scan inputs; the writeback      ``u_wb_sequencer.current_left[5]``, where
request inputs go back to 0         the ECO rounds had put three hold buffers
                                    against that margin on a 450 ps input
                                    path; no path from the writeback request
                                    inputs was among the ten worst of flat hold
                                    at FF on R22 and R23 (all above +15 ps),
                                    where the margin was not yet in the flow
an ECO round runs repair_design     the second repair_design, after
once, before repair_timing, and up  repair_timing, stopped R25's third round
to four rounds repair before a      with RSZ-0074 at ``net12563``, a net that
fifth check                         the round had not touched, also with the
                                    incremental global route ended and
                                    restarted before it; that repair
                                    estimated every net from the global route
                                    instead of the extracted SPEF. Slew at new
                                    hold buffers is judged by the next round's
                                    check on routed wires
=================================== ============================================

The locked limits and the sign-off configuration did not change. The
pending list was emptied for the run, since a row under which nothing
fails makes the verdict fail.

2 ECO Trial, E3
===============

E3 ran the new ECO script and constraints on R25's routed database (the
top before its ECO rounds, at ``1f2defd``, with the bank views of R22 and
5 threads) while the bank of the full run was being built. Its first check
read setup +18.6 ps, hold +3.1 ps and 106 slew misses (R25's first check,
with the margin on the writeback request inputs: +16.8 ps, +2.5 ps, 105).
The first repair inserted 104 slew buffers and 181 hold buffers (R25: 106
and 210) and ended without an error. Its routing stopped after 64 minutes
at the same pin as R25's (``u_skid1.entry1[95]/SI``, DRT-1231), and E3 was
then stopped, so that its second routing attempt would not share memory
with the full run's detailed routing of the top.

3 Bank, R26 and S23
===================

R26 repeated R24's layout: its ECO check found no miss (setup +20.5 ps,
hold +7.3 ps, no slew or load miss), so the changed ECO round did not run,
and S23 read the same figures as S21. S23 gave **SIGNOFF PASS** with 27
checks passed.

============================= =====================================
Figure                        R26 (S23)
============================= =====================================
setup, func, SS / TT / FF     +20.5 / +146.3 / +214.3 ps
hold, SS / TT / FF            +28.0 / +13.8 / +7.3 ps
port skew at SS / TT / FF     30.0 / 22.1 / 17.7 ps (limit 50)
clock slew, TT (sign-off)     40.3 ps
IR drop, VDD / VSS            0.453 / 0.485%
DRC, LVS, router markers      0, pass, 0
utilization, placed cells     52.05%, 18,061
============================= =====================================

4 Top, R27
==========

The clock step made the same choices as R25's: it took out
``delaybuf_2_clk`` and ``delaybuf_3_clk``, kept four chains, and balanced
the banks' register arrival to within 0.6 ps of the latest branch. The
clock step (1,148 s) left 3,030 hold buffers, and global routing added 609
(R25: 429). The detailed router ended with no marker (3,444 s for the
routing stage).

The ECO rounds read as follows.

===== =================================== ==================================== ===========
Round Check (setup, hold, slew misses)    Repair                               Routing
===== =================================== ==================================== ===========
1     +5.9 ps, -8.7 ps, 110               113 slew buffers, 1 VT swap, 247     0 markers,
                                          hold buffers, 961 nets to route      first
                                          again                                attempt
2     -23.3 ps, +7.0 ps, 1 (3 setup       3 slew buffers, 4 VT swaps, 16 hold  0 markers,
      endpoints, worst                    buffers, 44 nets to route again      first
      ``u_wb_sequencer.current_left[6]``)                                      attempt
3     +17.1 ps, +11.9 ps, 0               none                                 none
===== =================================== ==================================== ===========

At the first check the worst setup path ran from ``wbreq_valid`` to the
enable of ``u_wb_sequencer.u_current_gate`` (+5.9 ps). The port's net
carried 39.3 fF and a 135 ps edge to its input buffer, and the clock gate
is clocked 117 ps before the mean that the budget counts from. The worst
hold path ran from ``wbreq_stride[6]`` (-3.3 ps at FF), so the first round's
hold repair again reached the writeback request inputs, where it repairs
to a margin of 12 ps: its buffers cost ``current_left[6]`` 23.3 ps of
setup, which the second round's four VT swaps restored. Why the hold repair
judged that path's setup margin sufficient was not traced; the next check
catches such a loss, and the rounds converged in two. No round stopped.

5 Top Sign-off, S24
===================

S24 gave **SIGNOFF PASS** with 28 checks passed. It ran as part of the same
``make signoff``, with ``--record``.

============================= =====================================
Figure                        S24 (R27)
============================= =====================================
setup, func, SS / TT / FF     +17.1 / +159.3 / +231.0 ps, TNS 0
setup, shift, SS              +852.5 ps
hold, func, SS / TT / FF      +13.2 / +16.2 / +11.9 ps
hold, shift, SS / TT / FF     +6.0 / +11.1 / +6.7 ps
port skew, clk, SS / TT / FF  24.4 / 20.3 / 18.6 ps (limit 50), 0 of
                              2,486 port registers over
clock slew, TT (sign-off)     32.0 ps
bank input pins, SS           80.7 ps at worst (limit 100)
IR drop, VDD / VSS            1.665 / 1.605%
DRC, LVS, router markers      0, pass, 0
utilization, placed cells     64.80%, 31,193
============================= =====================================

The worst setup path at SS runs from ``u_skid1.valid0`` to
``u_bank3/op_addend[7]``, and the worst hold path from ``wbreq_base[5]`` to
``u_wb_sequencer.waiting_base[5]`` (+6.0 ps in shift mode at SS).

6 Flat Timing and Own Checks
============================

Every own check of ``make signoff`` passed, and the run ended with
``signoff: every step passed`` after 16,495 s (4 h 35 min). Flat timing
passes in both modes: setup at SS +12.6 ps (into ``u_bank3``), hold at FF
+7.3 ps in functional mode and +4.2 ps in shift mode. Its worst paths and
each bank's boundary slack are in ``flat_timing.rst``.

============================== ===================================== ========
Check                          Result                                Verdict
============================== ===================================== ========
writeback latency              8 cycles for every bank, counts 1     pass
                               and 64, both modes; rows of a 64-row
                               request 2 cycles apart
four-state reset, RTL and      no control output unknown, reset      pass
final netlists                 values read back
scan shift                     24 of 24 chains                       pass
flat timing                    setup +12.6 ps, hold +4.2 ps          pass
clock slew, every tree pin     bank 48.1 ps, top 48.8 ps, both at    pass
                               SS (limit 60)
idle power                     10.23% (5.611 of 54.860 mW,           pass
                               standard cells)
SLVT share                     bank 23.38%, top 8.84%, whole 19.00%  pass
bank utilization, channel      52.05%, 9.81 um                       pass
============================== ===================================== ========

7 Release Runs
==============

``signoff run --release`` ran on both levels of the same build (bank at
10:02, top at 12:24, each with its own output folder). The bank's run
failed one bar, mutants: at a release only the design's own bench counts,
which for the bank is the top-level testbench, and it catches 13 of 20
control mutants against a bar of 14. The seven survivors are listed in the
following table. The top's run failed only ``levels``, because the bank's
release report fails.

=== ================================================ =========================================
#   Mutant                                           Why the top-level testbench does not see it
=== ================================================ =========================================
91  reset term of the write-stage gate enable        the registers behind that gate carry no
    stuck at 0                                       reset, so the term only lets them load
                                                     during reset
97  the ctrl's reset inverted, in the gate enables   the gates then open in every cycle out of
                                                     reset and close in reset; the gated
                                                     registers have no reset, and every reader
                                                     is qualified by a valid or write bit
99  reset term of the read-stage gate enable         as 97, for the read stage
    inverted
104 ``valid_b0`` not reset by ``bank_rst_n``         the top stops sending operations two
                                                     cycles before the bank's registered reset
                                                     asserts, so ``valid_b0`` is already 0
105 reset term of the write-stage gate enable        the gate opens in every cycle; extra loads
    stuck at 1                                       of registers whose readers are qualified
106 ``op_valid`` term of the port gate enable stuck  as 105, for the port registers
    at 1
109 the ctrl's reset stuck at 1 in the gate enables  as 105, for all three gates
=== ================================================ =========================================

The reasons were worked out from the RTL and the top's reset sequence, not
proven; the sign-off tool reports none of them as equivalent. The bank's
own testbench catches 97, 104 and 109, and counts in the normal sign-off
run, where the bank passes.

8 Hold Buffers and Hand-off
===========================

``make report-hold-buffers`` counts 3,902 hold buffers in R27's final
netlist: 3,030 from the clock step, 609 from global routing and 263 from
the ECO rounds. Most delay the accumulate skid buffers' inputs and
registers (``u_skid0`` and ``u_skid1``: 2,872 at the clock step, 548 at
global routing, 211 in the ECO rounds, where the report counts a buffer
once for each group of endpoints that it delays). The bank
R26 holds 3,020 (2,954 from the clock step, 66 from global routing).


``make handoff`` ran on the final databases of the same build after the
run (477 s) and its check passed: 30 views in ``build/handoff``, each
present, non-empty and standalone, and the bank's cell in the top's GDS
matches the bank's own GDS (490,325 shapes and instances).

9 Not Run
=========

- No testbench change was made for the seven survivors of the release run,
  and none of them was shown equivalent by a proof.
- The second round's setup loss at ``current_left[6]`` was repaired but not
  traced to its cause in the hold repair.
- The flow still keeps no neighbour off the ``clk`` port net (the cause of
  R23's 62.5 ps reading); R27's clock slew check reads 48.8 ps at worst.
