==========================================
Third Pass, Runs R12 to R16, S11 to S14
==========================================

1 Changes
=========

The third pass rebuilt both levels by ``make signoff`` from an empty build
folder, with three changes to the flow of the second pass.

=================================== ============================================
Change                              Cause
=================================== ============================================
register clock pins over 70 um      ``bank_rst_n`` at 63.9 ps of clock slew,
from their leaf buffer move behind  87 um from its leaf buffer (S9)
a buffer halfway along the wire
the top's flow constraints keep     shift-mode hold -21.4 ps from ``rst_n``
the hold check from ``rst_n`` and   into the reset synchronizer, which the
``presetn``                         flow did not time (S10)
the top's clock nets on the         R11's detailed routing, 260 markers after
default rule                        six iterations with every clock net on a
                                    rule of twice the width and spacing
=================================== ============================================

The last change took three runs of the top. R13 kept every clock net on a
rule of twice the width alone, and its detailed routing followed R11's
course, so it was stopped in its second iteration.

========== ============= ============= =============
Iteration  R9 markers    R11 markers   R13 markers
========== ============= ============= =============
0          15,187        19,586        20,178
1 at 80%   5,250         7,152         7,146
========== ============= ============= =============

Without any wider rule, the global route of R11 read over 60 ps only at the
loads of four nets, each spanning 70 um or more, so the rule now covers the
24 clock nets that span 50 um or more (620 in R13).

::

    77.4 ps   span  73.9 um   12 loads   clknet_2_2_0_u_row_output.data_clk
    66.9 ps   span 112.3 um    1 load    clkmacro_u_bank2_trunk
    63.2 ps   span  78.7 um    1 load    clk
    56.9 ps   span 103.7 um    1 load    clkmacro_u_bank3_trunk

2 Bank, R12, R14, S11 to S13
============================

The bank was built from an empty folder at commit ``ac71330`` (R12). Its
clock step hung ``bank_rst_n`` behind a buffer of its own.

::

    [INFO FLW-9214] clock_tree: 1 registers of clknet_1_1__leaf_clk_regs behind clkfar_0 at (119.1, 24.0)

Sign-off run S11 passed every check and failed only on the pending row of
the old clock slew miss, under which nothing failed any more. With the row
removed, S12 (with ``--record``) gave **SIGNOFF PASS**. The change of the
top's clock rule at commit ``103d2e1`` touched the clock library, so
``make signoff`` rebuilt the bank from its clock step (R14). Its netlist is
identical to R12's, and S13, inside that ``make signoff``, again gave
**SIGNOFF PASS** with 27 checks passed.

========================== ============ ============
Figure                     S9 (R8)      S13 (R14)
========================== ============ ============
setup at SS                +34.9 ps     +20.3 ps
hold at FF                 +2.8 ps      +1.9 ps
clock-pin slew at TT       60.6 ps      35.3 ps
IR drop, VSS               0.487%       0.487%
utilization                50.3%        50.3%
placed cells               17,978       17,988
========================== ============ ============

The bank's worst setup path runs from ``op_valid`` to the enable of a lane's
port clock gate, and its worst hold path ends on a scan input inside the
lane. The hold margin at FF is thinner than the 4 to 6 ps by which flat
timing can read a block's hold worse than the block alone.

The project's own clock slew check, which reads every corner, found one
pin over the limit at SS in both modes, where sign-off reads TT only.

::

    CLOCK SLEW FAIL arf_bank func slow: 4167 pins, 1 over the limit, max 61.3 ps at clkbuf_0_clk/A

That pin is the input of the tree's root buffer, which the BUFx12 beside
the clock pin drives over 92 um, since the root stands near the centre of
the registers. A larger port buffer or a repeater on that wire is the next
fix, and it needs a bank rebuild.

3 Top, R13 and R15
==================

The top's clock step (the same in R13 and R15) put the banks' registers
29 ps before to 9 ps after the top's mean at SS, behind five delay buffers,
and took 662 hold buffers, where R9 took 2,301.

::

    [INFO FLW-9211] clock_tree: bank registers at 454.3 ps, top mean 338.6 ps, 5 delay buffers
    [INFO FLW-9208] clock_tree: u_bank0 registers at 428.1 ps against the top's mean 455.4 ps
    [INFO FLW-9208] clock_tree: u_bank1 registers at 426.2 ps against the top's mean 455.4 ps
    [INFO FLW-9208] clock_tree: u_bank2 registers at 464.5 ps against the top's mean 455.4 ps
    [INFO FLW-9208] clock_tree: u_bank3 registers at 459.1 ps against the top's mean 455.4 ps

Global routing of R15 had no overflow, and its repair left setup at +10.2 ps
and hold at +12.0 ps with 56 more hold buffers (R9: 481).

R15 put only those 24 nets on the rule. Its detailed routing fell to 240
markers at the third iteration, as R9 had, but then stayed between 29 and
53 for another 22 iterations, and was stopped at the 27th.

========== ============= =============
Iteration  R9 markers    R15 markers
========== ============= =============
0          15,187        16,374
1          2,303         2,882
2          1,866         2,115
3          127           240
4          3             94
8          0             38
25         0             53
========== ============= =============

The router's report of the 25th iteration puts every marker on a net of the
wider rule. The kit's M2 to M7 take rectangles only (LEF58_RECTONLY), and
the junctions of a double-width wire with a default-width wire or a via
landing are not rectangles.

::

    violation type: Rect Only
        srcs: net:clknet_2_2_0_u_row_output.data_clk
        bbox = (251.3730, 131.7960) - (251.3970, 131.8320) on Layer M4

    51 Rect Only, 2 Metal Spacing: 24 on clknet_2_2_0_u_row_output.data_clk,
    15 on clknet_0_u_skid1.entry1_clk, 6 on clk, 3 on pclk, 3 on
    clknet_leaf_3_clk, 2 between clk and the north pins scan_in[8], paddr[0]

The same cause explains the slow routing of R10 and R11. R16 therefore
routes every clock net on the default rule, as R9 did, and the top's clock
slew must be met by the tree's structure (a repeater on the long trunks and
a split of the row output tree's upper net). The procedure that set the
rule is no longer called. It stays in the clock library until the bank is
next rebuilt, since any change to that file re-keys the bank's clock step.

4 Top, R16
==========

R16 routed every clock net on the default rule. Its detailed routing ended
clean after five iterations in 30.6 minutes at 14 threads.

========== ============= =============
Iteration  R9 markers    R16 markers
========== ============= =============
0          15,187        15,348
1          2,303         2,285
2          1,866         2,025
3          127           126
4          3             14
5          3             0
========== ============= =============

The ECO round read setup +19.3 ps and hold +1.9 ps on the extracted routed
database, with 58 slew misses against the flow's 20% margin. Its repair
added 102 slew buffers and 161 hold buffers, and its detailed routing then
stopped on a pin that it had not touched.

::

    [INFO FLW-9401] eco: setup 19.3 ps, hold 1.9 ps, 58 slew and 0 load misses
    [INFO FLW-9403] eco: 674 nets to route again
    [ERROR DRT-1231] Pin u_row_assembly.g_lane\[4\].lane_result\[13\]$_DFF_P_/SE does not have access point

The finish stage therefore ran on the routed database without the ECO
round: its database was copied in place of the round's result and the
round's stamp set by hand, which ``make`` does not do. The ECO script must
destroy the wires of the nets around such a pin and route again, as the
kit's notes describe, before the round can stand in ``make signoff``.

5 Top sign-off, S14
===================

Sign-off run S14 on R16, with ``--record``, gave **SIGNOFF OPEN** with 26
checks passed. Every failure lies under a pending row.

::

    fail hold/func/FF: -0.000273 ns (at least 0), acc0_addend[172] to u_skid0.entry1[172]$_DFF_P_/D; 1 of 10532 endpoints miss
    fail hold/shift/FF: -0.005386 ns (at least 0), acc0_addend[172] to u_skid0.entry1[172]$_DFF_P_/D; 22 of 10534 endpoints miss
    fail slew/func/SS: 56 pins over; worst u_bank3/op_mask[1] 0.1722 ns (at most 0.1)
    fail slew/func/FF: 55 pins over; worst _21318_/B 0.3617 ns (at most 0.32)
    SIGNOFF OPEN geoduck_arf (not signed off): 26 passed; open: slack, electrical

Both misses are the work of the ECO round that did not run to its end. The
balanced clock cleared the misses of S10: setup from ``wbrow_ready`` and
the shift-mode hold at the ``rst_n`` synchronizer now pass.

=========================== ============= =============
Figure                      S10 (R9)      S14 (R16)
=========================== ============= =============
setup at SS                 -30.7 ps      +19.3 ps
hold at FF, functional      +10.8 ps      -0.3 ps
hold at FF, shift           -19.5 ps      -5.4 ps
pins over transition limit  1             56
IR drop, VDD                1.65%         1.65%
utilization (reported)      65.4%         65.4%
placed cells                31,175        30,814
=========================== ============= =============

6 Flat timing and own checks
============================

Flat timing on R14 and R16 passed in both modes, where R8 with R9 had
missed setup by 129.3 ps and hold by 18.7 ps. The banks' registers now
switch within 30 ps of the top's, so the port budgets count from a mean
that both levels share.

::

    mode   corner check  scope           wns_ps      tns_ps endpoints
    func   slow   setup  all               18.3         0.0         0
    func   slow   hold   all                8.0         0.0         0
    func   fast   hold   all                1.7         0.0         0
    shift  slow   setup  all              852.5         0.0         0
    shift  slow   hold   all               27.5         0.0         0
    shift  fast   hold   all                5.2         0.0         0

The scan shift simulation passed all 24 chains, the four-state reset
simulation passed on the RTL and on the final netlists, and the writeback
latency was 8 cycles. The clock slew check failed at both levels.

::

    CLOCK SLEW FAIL arf_bank func slow: 4167 pins, 1 over the limit, max 61.3 ps at clkbuf_0_clk/A
    CLOCK SLEW FAIL geoduck_arf func slow: 6006 pins, 16 over the limit, max 96.1 ps at clkmacro_u_bank3_1/A
      clkbuf_leaf_14_u_row_output.data_clk/A   BUFx8_ASAP7_75t_L   slew 83.6   limit 60.0

The other own checks passed on R14 and R16: idle standard-cell power 10.4%
of full load (5.67 of 54.76 mW), SLVT 23.5% of the bank's cells, 8.8% of
the top's and 19.1% of the whole, bank utilization 50.3% and the plain
channel 9.81 um.

7 Not run
=========

``make signoff`` did not run to its end at the head commit in one piece:
the bank's stages and S13 ran inside it, while the top's finish stage, S14
and the own checks were started by hand after the ECO round stopped. The
top's sign-off run was not repeated with the pending rows brought up to
date, and S14 recorded its figures rather than comparing them.
