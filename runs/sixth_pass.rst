===========================================================
Sixth Pass, Runs C7, R24, R25, S21 and S22
===========================================================

1 Changes
=========

The sixth pass made four changes aimed at the top's misses of S20 and
flat timing, and then ran one ``make signoff`` at commit ``72cad73`` from a
fresh clone with an empty build folder. The changes are listed in the
following table.

=================================== ============================================
Change                              Cause
=================================== ============================================
the top's clock step takes out the  the registers behind one chain, the
delay buffer of a tree-builder      writeback sequencer's among them, read up to
chain next to its registers while   56.1 ps after the mean at SS, and 52 port
that brings their mean nearer the   registers were over the 50 ps port skew
mean of all registers at SS         limit (S20); on R23's clock database those
                                    registers read 35.7 ps at the latest on
                                    placement parasitics
up to three ECO repair rounds and   two rounds left the top 2.4 ps short at SS
a fourth check                      (R23's third check)
in the flow only, a minimum input   flat timing counts the input budgets from
delay of -10 ps on the writeback    the register nearest the mean of all
and scan inputs of ``clk``          registers, a bank's, about 10 ps before the
                                    top's reference at FF (-2.9 ps from
                                    ``wbrow_ready`` in shift mode, flat timing
                                    on R22 and R23); sign-off keeps 0
thread counts per level: 8 for the  a run repeats its layout exactly only at
bank, 10 for the top                one count; R22 and R23 were built so
=================================== ============================================

2 Clock Step Trial, C7
======================

C7 ran the new clock step of the top (``do-cts``, 4 threads, 1,471 s) on
R23's placement with R22's bank views. It took out four delay buffers
(``delaybuf_3_clk``, ``delaybuf_7_clk``, ``delaybuf_0_clk`` and
``delaybuf_4_clk``), whose 64, 22, 128 and 48 registers had read 51.3,
29.8, 28.2 and 27.0 ps after the mean at that point of the step, and kept
three chains whose registers read 6.0 to 9.2 ps after it. The spread of
all 3,869 top registers about their mean at SS, on placement parasitics
of the finished step, narrowed from -28.6 to +35.7 ps (R23's clock
database) to -26.8 to +18.8 ps. The step ended at setup +15.0 ps and hold
+11.1 ps on placement parasitics, with TNS 0. C7 was a trial only; it was
not routed.

3 The Run from an Empty Build Folder
=====================================

``make signoff`` ran at ``72cad73`` in a fresh clone whose ``build`` link
pointed at an empty folder, with the default thread counts (8 for the
bank, 10 for the top). It started at 03:02, built the bank (R24, about 50 minutes
to its views), signed it off (S21), and built the top (R25: synthesis 54 s,
floorplan 91 s, placement 311 s, clock step 1,054 s, routing 3,614 s) up to
its ECO stage, whose third repair round stopped with an error at 07:08
(section 5). The run's later steps then failed on the top's missing final
files, so this pass has no complete ``make signoff``.

4 Bank, R24 and S21
===================

S21 gave **SIGNOFF PASS** with 27 checks passed. R24 is not the same layout
as R22, although both ran with 8 threads: their final netlists differ.

============================= ===================== =====================
Figure                        R24 (S21)             R22 (S19)
============================= ===================== =====================
setup, func, SS / TT / FF     +20.5 / +146.3 /      +19.5 / +148.0 /
                              +214.3 ps             +216.0 ps
hold, SS / TT / FF            +28.0 / +13.8 / +7.3  +28.8 / +14.9 / +7.7
                              ps                    ps
port skew at SS               30.0 ps               31.8 ps
IR drop, VDD / VSS            0.453 / 0.485%        0.453 / 0.485%
DRC, router markers           0, 0                  0, 0
utilization                   52.05%                52.06%
placed cells                  18,061                18,068
============================= ===================== =====================

5 Top, R25
==========

Clock step
----------

The step took out two delay buffers (``delaybuf_2_clk`` and
``delaybuf_3_clk``, whose 26 and 27 registers read 32.3 and 26.6 ps after
the mean at that point) and kept four chains whose registers read 2.8 to
9.2 ps after it. On the finished step's placement parasitics, the 3,869
top registers spread from -25.2 to +32.0 ps about their mean at SS; the
latest are the row output registers ``u_row_output.wbrow_data`` at up to
+32.0 ps. The step moves a chain's registers by their mean, one buffer at a
time, and reaches no single late register. The banks' register
arrival ended within 2.6 ps of the top's mean at SS and 1.9 ps at FF. The
step ended at setup +13.5 ps and hold +10.8 ps on placement parasitics, TNS
0, with 1,823 hold buffers from its repair (1,054 s).

Routing and ECO rounds
----------------------

Global routing added 429 hold buffers and repaired 142 slew misses; the
detailed router ended with no marker (3,614 s for the routing stage). The
ECO rounds read as follows, on the flow's constraints, whose writeback and
scan inputs now carry the -10 ps minimum input delay.

===== =================================== ==================================== ===========
Round Check (setup, hold, slew misses)    Repair                               Routing
===== =================================== ==================================== ===========
1     +16.8 ps, +2.5 ps, 105              106 slew buffers, 210 hold buffers,  attempt 1
                                          857 nets to route again              stopped at a
                                                                               pin without
                                                                               access; 0
                                                                               markers
2     +9.7 ps, +6.1 ps, 1                 5 slew buffers, 2 VT swaps, 22 hold  0 markers
                                          buffers, 67 nets
3     -3.7 ps, +12.0 ps, 0 (2 setup       stopped with RSZ-0074 in its second  not reached
      endpoints, worst                    slew repair (``net12563``, global
      ``u_wb_sequencer.current_left[5]``) route to 1 of its 4 pins)
===== =================================== ==================================== ===========

The third repair was run twice more on the same database, by hand, from
the ECO script of the next commits. At ``fc052da``, which ends and restarts
the incremental global route between the two repairs, it stopped with the
same error. At ``14d3edd``, which goes on past the stop with a warning, it
made 1 VT swap and 1 hold buffer and left 4 nets to route, and the ECO
routing then kept 89 Metal Spacing markers on M1 and M2 after four
iterations (108 after the first), so it was stopped. R25 was then finished
(fill, final report and GDS) from the second round's output, the database
that the third check read, and signed off by hand as S22; the own checks
ran on it at the same time. This is not the flow that ``make`` runs.
Both changes to the ECO script were then taken back: the first did not
clear the stop, and the second led to a route with markers, where a stop
with the error is the safer outcome.

6 Top Sign-off, S22
===================

S22 (``signoff run`` at ``14d3edd`` in the same clone, on R25 as finished
above) gave **SIGNOFF FAIL** with 27 checks passed and one failed, slack:
setup in functional mode at SS misses by 3.9 ps at 2 of 10,572 endpoints
(TNS -4.7 ps), from ``wbreq_count[1]`` to
``u_wb_sequencer.current_left[5]``. That input path has a budget of
450 ps, and the ECO rounds put hold buffers on it (``hold21284``,
``hold21285``, ``hold21216``) against the flow's new -10 ps minimum input
delay on the writeback inputs: the flow margin moved S17's pattern back.

============================= =====================================
Figure                        S22 (R25)
============================= =====================================
setup, func, SS / TT / FF     -3.9 / +159.2 / +242.3 ps
setup, shift, SS              +852.5 ps
hold, func, SS / TT / FF      +15.6 / +15.8 / +11.9 ps
hold, shift, SS / TT / FF     +8.5 / +11.0 / +6.8 ps
port skew, clk, SS / TT / FF  25.0 / 20.9 / 19.0 ps (limit 50), 0 of
                              2,486 port registers over (S20: 56.1 ps
                              at SS, 52 over)
clock slew, TT (sign-off)     31.5 ps
IR drop, VDD / VSS            1.665 / 1.605%
DRC, LVS, router markers      0, pass, 0
utilization, placed cells     64.79%, 31,170
============================= =====================================

7 Flat Timing and Own Checks
============================

``make flat-timing`` on R24 and R25 fails setup at SS by 10.2 ps at 2
endpoints (TNS -17.3 ps), the same input path into the writeback sequencer
with a bank register as the reference. Flat hold passes in both modes: in
shift mode at FF it reads +4.2 ps (R22 and R23: -2.9 ps from
``wbrow_ready``), in functional mode at FF +7.3 ps. The banks' boundary
slack at SS is at least +12.9 ps on input paths and +66.6 ps on output
paths.

``make check-clock-slew`` passes at every corner and mode: the top's worst
pin is ``u_return_mux.u_centre_gate.u_icg/CLK`` at 48.2 ps at SS, and the
``clk`` port buffer's input, 62.5 ps in R23, is under it. R23's reading
came from 3.64 fF of coupling to ``prdata[15]``, routed beside the port's
76 um net (10.95 fF in all, against 7.98 fF in R21); the flow still keeps
no neighbour off that net, so another route can repeat it.

The netlist reset simulation and the scan shift through all 24 chains
pass on R24 and R25. The other own checks' figures are in the README's
targets table with the runs that made them.

8 Not Run
=========

- No complete ``make signoff``: the top's ECO stage stopped in the run
  from the empty build folder, and R25 was finished and signed off by hand
  from the second round's output.
- The fix for RSZ-0074 in the ECO repair was not found; going past it left
  the third round's routing with 89 markers.
- ``make handoff`` was not run on R24 and R25.
- ``make report-hold-buffers`` was not run on R25: started in the clone at
  ``14d3edd``, whose ECO script differed from the build's, it began to
  rebuild the bank's ECO and finish stages and was stopped. R25's final
  netlist holds 3,884 instances named as hold buffers.
