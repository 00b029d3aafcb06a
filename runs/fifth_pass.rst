=================================================
Fifth Pass, Runs C6, E2, R22, R23, S19 and S20
=================================================

1 Changes
=========

The fifth pass took the outlines that the locked limits now hold as goals
and worked through the top's open misses at their causes. The changes are
listed in the following table.

=================================== ============================================
Change                              Cause
=================================== ============================================
bank core cut from 276 to 267 rows  the goal of at most 10,900 um2 and 52%
(die 149.04 x 72.63 um), top die    utilization; R19 ended at 50.4% in a die
cut to 310.08 x 253.80 um           of 11,187 um2, the top at 80,205 um2
the utilization check holds the     it accepted any bank at or under 52%
bank to 52% within one point, and
fails on the previous bank outline
global-route repair and each ECO    the ECO check timed the ports from the
check source the flow's SDC again   register that stood nearest the mean at the
on the parasitics that they time    clock step, and saw the input paths met
                                    that sign-off failed (S17)
up to two ECO rounds, each judged   the round's slew repair saw its own hold
on extracted wires, with slew       buffers' nets without wires, and 4 bank
repaired again after hold           input pins ended over 100 ps (S17)
the four banks' register arrival    ``u_bank0`` and ``u_bank1`` at 441 ps,
balanced to the top's mean          ``u_bank2`` and ``u_bank3`` at 496 ps
                                    against the top's 468 ps at SS (R21)
``make signoff`` records its        the record check compared with an older
figures (``--record``)              run's figures (S17)
=================================== ============================================

2 Hold Buffers of R21
=====================

R21's final top held 4,544 hold buffers, 3,058 from the clock step, 333
from global routing and 1,153 from the ECO round. The new report
``make report-hold-buffers`` follows each chain to the registers or bank
pins that it delays. Of the ECO round's 1,153, 982 sit in front of the
accumulate skid buffers ``u_skid0`` and ``u_skid1``, on the input paths
from the ``acc0_*`` and ``acc1_*`` pins (minimum input delay 0), and 47 in
front of ``u_wb_sequencer``.

::

    6_final             428  logic to registers of u_skid0
    6_final             554  logic to registers of u_skid1
    6_final              47  logic to registers of u_wb_sequencer

The input delays count from the register that ``at_mean_arrival`` picks.
The round had sourced the flow's SDC before it read the extracted
parasitics, so it picked that register on wireless nets. Sign-off picks it
on the extracted layout, and the hold misses that the round repaired at the
inputs were not misses there.

3 ECO Trial, E2
===============

E2 ran the new check and repair steps on a copy of R21's routed database
at 4 threads, with the SDC sourced again after the parasitics were read.

::

    [INFO FLW-9401] eco: setup -15.2 ps, hold -1.1 ps, 12 slew and 0 load misses
    [INFO RSZ-0038] Inserted 108 buffers in 118 nets.
    [INFO RSZ-0032] Inserted 401 hold buffers.
    [INFO FLW-9403] eco: 1176 nets to route again

The hold miss fell from -6.5 ps to -1.1 ps, and the round inserted 401
hold buffers where R21's had inserted 1,153. The setup miss of -15.2 ps
was repaired to the 10 ps margin by five cell swaps. E2 was not routed,
because the rebuild below replaced R21.

4 Clock Balance, C6
===================

C6 tried the balance at the clock step on R21's placement and R19's bank
views at 4 threads. Each step gave the earliest of the five branches (the
top's registers and the four banks) one more buffer ahead of its first
buffer, and a last step downsized the buffer at each early bank's pin.

::

    [INFO FLW-9222] clock_tree: u_bank0 behind clkbalance_0 (BUFx12_ASAP7_75t_L), 29.9 ps from the latest branch, was 52.1
    [INFO FLW-9222] clock_tree: u_bank0 behind clkbalance_2 (BUFx12_ASAP7_75t_L), 7.7 ps from the latest branch, was 29.9
    [INFO FLW-9222] clock_tree: top behind clkbalance_4 (BUFx3_ASAP7_75t_L), 0.9 ps from the latest branch, was 18.0

The bank registers' arrival against the top's mean, at the end of the
clock step, is given in the following table.

========== ================= ================= ================= =================
Bank       R21, SS (ps)      C6, SS (ps)       C6, FF (ps)       Change at SS
========== ================= ================= ================= =================
u_bank0    441.3 (-27.0)     483.3 (+0.6)      291.6 (-0.6)      north, 2 buffers
u_bank1    441.4 (-26.9)     483.6 (+0.9)      291.8 (-0.4)      north, 2 buffers
u_bank2    496.4 (+28.1)     488.0 (+5.3)      297.8 (+5.6)      south
u_bank3    495.2 (+26.9)     487.0 (+4.3)      296.7 (+4.5)      south
top mean   468.3             482.7             292.2
========== ================= ================= ================= =================

R21's figures are the flow's maximum arrival at the bank's clock pin plus
the bank's latency, and C6's are midway between early and late, as
sign-off counts the mean. The first version of the step accepted any
buffer that brought the earliest branch nearer the latest, and in R23's
first clock step the branches chased one another through 15 buffers; the
step now keeps a buffer only if it narrows the spread of all five.

5 Bank, R22 and S19
===================

``make bank NUM_CORES=8`` built the bank on its new outline in a fresh
clone, with the global-route hook, at commit ``658eaa2`` (R22). The bank's
stages read nothing that later commits changed. Detailed routing went to
no marker in five iterations, and the ECO check found nothing to repair.

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-9401] eco: setup 19.5 ps, hold 7.7 ps, 0 slew and 0 load misses
    SIGNOFF PASS arf_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The sign-off run (S19, ``make signoff-bank``, with ``--record``) passed.
The bank's figures against those of R19 are given in the following table.

========================== ============ ============
Figure                     S15 (R19)    S19 (R22)
========================== ============ ============
die                        11,187 um2   10,825 um2
utilization (own check)    50.36%       52.06%
setup, func, SS            +32.4 ps     +19.5 ps
setup, func, TT            +154.0 ps    +148.0 ps
hold, SS                   +30.0 ps     +28.8 ps
hold, TT                   +17.5 ps     +14.9 ps
hold, FF                   +8.3 ps      +7.7 ps
IR drop, VDD and VSS       0.471%,      0.453%,
                           0.487%       0.485%
clock slew at TT           41.1 ps      42.8 ps
DRC, LVS                   0, passed    0, passed
========================== ============ ============

6 Top Clock Step, R23
=====================

The top was built from synthesis in the same folder by ``make top
NUM_CORES=10``. Its clock step was run four times, each time with the
balance changed at the cause that the one before showed, and the last
three ran to the end. The first kept any buffer that brought the earliest
branch nearer the latest, and the branches chased one another (16 balance
buffers when it was stopped). The second refused a buffer that passed the
latest by more than 4 ps, and left the top 11.3 ps early, since the
smallest buffer adds about 15 ps. The third kept a buffer when it narrowed
the spread of all five branches and then downsized each branch's
single-load buffers, but the staging buffers and the tree's upsizing that
followed moved the top's mean 10 ps earlier. The fourth balances after
them. The arrivals at the end of each clock step are given in the following
table.

======= ============ ================= ============ ================= ========
Step    Top mean,    Banks, SS (ps)    Top mean,    Banks, FF (ps)    Hold
        SS (ps)                        FF (ps)                        buffers
======= ============ ================= ============ ================= ========
2       463.6        478.2 to 482.8    282.7        287.6 to 293.7    907
3       470.5        480.4 to 482.7    284.8        289.0 to 292.3    1,454
4       481.9        480.5 to 482.8    292.4        289.3 to 292.3    1,329
======= ============ ================= ============ ================= ========

::

    [INFO FLW-9222] clock_tree: top behind clkbalance_4 (BUFx3_ASAP7_75t_L), spread 6.8 ps, was 19.5
    [INFO FLW-9224] clock_tree: top trimmed to 0.2 ps from the latest branch, was 2.0
    [INFO FLW-9224] clock_tree: u_bank0 trimmed to -0.6 ps from the latest branch, was 6.8
    [INFO FLW-9208] clock_tree: u_bank0 registers at 482.8 ps against the top's mean 481.9 ps at the slow corner
    [INFO FLW-9208] clock_tree: u_bank2 registers at 292.2 ps against the top's mean 292.4 ps at the fast corner

After its repair, the fourth clock step read setup +15.4 ps and hold
+11.3 ps on placement parasitics, with TNS 0.

7 Top Routing and ECO Rounds, R23
=================================

Global routing repaired setup to its 10 ps margin and inserted 494 hold
buffers. Detailed routing at 10 threads ended with no marker after ten
iterations, the two markers at the ``clk`` pin of R21 gone with the pin on
an even M7 track.

::

    markers by iteration: 15393 2578 2136 133 5 1 1 1 1 0

The ECO rounds then ran as given in the following table. Each check
extracted the routed layout and sourced the flow's SDC again on it.

===== ==================================== ================================= ===========
Round Check (setup, hold, slew misses)     Repair                            Routing
===== ==================================== ================================= ===========
1     -14.1 ps, -15.5 ps, 11               128 slew buffers, 10 cells        7 iterations
                                           resized, 262 hold buffers, 982    to 0
                                           nets routed again
2     -13.1 ps, +9.0 ps, 7                 16 slew buffers, 2 cells swapped  6 iterations
                                           to a faster Vt, 13 hold           to 0
                                           buffers, 86 nets
3     -2.4 ps, +11.7 ps, 0                 none (last check)
===== ==================================== ================================= ===========

The first check's worst setup endpoint was the bank input pin
``u_bank3/op_addend[85]``, and the second's the input path from
``wbreq_count`` to ``u_wb_sequencer.current_left[6]``. Each repair met its
misses on the estimated wires of its new nets (+12.8 ps and +10.6 ps), and
each extraction found a few ps short again. The rounds took 85 minutes, most of it in the
two detailed routes, whose first iteration revisits the whole die however
few nets changed.

8 Top Sign-off, S20
===================

``make signoff-top`` (with ``--record``) on R23 gave **SIGNOFF FAIL** with
26 checks passed, failed on clocks and open on slack.

::

    SIGNOFF FAIL geoduck_arf (not signed off): 26 passed; failed: clocks; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
    slack fail setup/func/SS -0.00244 ns (at least 0), u_skid0.valid0$_SDFF_PN0_/QN to u_bank3/op_addend[320]; 1 of 10572 endpoints miss, by 0.00244 ns in all
    clocks fail port_skew/func/SS/clk 0.056106 ns (at most 0.05), u_wb_sequencer.current_index[4]$_DFFE_PP_/CLK at 0.5292, mean 0.4731; 52 of 2486 port registers over

The top's figures against those of R21 are given in the following table.

=============================== ===================== =====================
Figure                          S17 (R21)             S20 (R23)
=============================== ===================== =====================
setup, func, SS                 -34.0 ps, 12 endpts   -2.4 ps, 1 endpoint
setup, func, TT and FF          +131.9, +217.7 ps     +174.8, +248.9 ps
setup, shift, SS                +847.4 ps             +852.7 ps
hold, func, SS, TT, FF          +18.8, +11.3, +4.2    +16.8, +16.1, +11.7
hold, shift, SS, TT, FF         +11.7, +7.9, +0.6     +9.5, +11.3, +6.7
port skew, func, SS             under 50 ps           56.1 ps at 52 regs
bank input pins over 100 ps     4 (111.5 ps)          0
IR drop, VDD and VSS            1.654%, 1.571%        1.665%, 1.605%
router markers, DRC markers     2, 0                  0, 0
placed cells, utilization       32,030, 65.5%         31,196, 64.8%
die                             80,205 um2            78,698 um2
=============================== ===================== =====================

The input paths from ``wbreq_count`` and ``wbrow_ready`` that failed S17
now pass (setup at TT is led by ``wbreq_count[1]`` at +174.8 ps), and no
bank input pin is over its transition limit. The one setup miss runs from
the accumulate skid buffer into bank 3, and the ECO check had read the same
-2.4 ps, so a third repair round would have been needed. The port skew
miss is new: the writeback sequencer's port registers are clocked up to
56 ps after the mean at SS, where R21's capture register on the
``wbreq_count`` path was 55 ps before it. The balance moved the top's mean
by adding a buffer ahead of the whole top tree, so it does not explain a
spread inside the tree. A report of the worst register's clock path at SS
on R23's final database shows it behind five delay buffers that the tree
builder put ahead of the sequencer's gated branch (``delaybuf_3`` to
``delaybuf_10``), which balance it against the skid buffers' deeper gated
branches. Why that leaves the sequencer's port registers past the mean by
more than the limit was not traced further. The report's lines below are
times on the capture clock of a setup check, which counts the early
arrival.

::

    1306.3 ^ delaybuf_8_clk/Y (BUFx12_ASAP7_75t_L)
    1428.9 ^ delaybuf_3_clk/Y (BUFx12_ASAP7_75t_L)
    1446.0 ^ u_wb_sequencer.u_current_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
    1495.2 ^ u_wb_sequencer.current_index[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

9 Flat Timing and Own Checks
============================

``make flat-timing`` on R22 and R23 failed two of its four sessions, each
at one endpoint.

::

    FLAT FAIL func slow setup all: WNS -3.9 ps, TNS -3.9 ps, 1 endpoints
    FLAT FAIL func slow setup into_bank: WNS -3.9 ps, TNS -3.9 ps, 1 endpoints
    FLAT FAIL shift fast hold all: WNS -2.9 ps, TNS -2.9 ps, 1 endpoints

The setup miss is the path of S20's miss, from ``u_skid0.valid0`` (clocked
at 510.9 ps) into ``u_bank3`` (capture register at 430.6 ps). The hold
miss runs from ``wbrow_ready`` to ``u_row_output.wbrow_valid``: flat timing
counts the port budget from the register nearest the mean of both levels'
registers, which lies in ``u_bank0``. Flat timing's new table of each
bank's boundary gives the worst slack at each bank's pins, in the following
table for functional mode (setup at SS, hold at FF).

========== ================== ================== ================== ==================
Bank       Setup in (ps)      Setup out (ps)     Hold in (ps)       Hold out (ps)
========== ================== ================== ================== ==================
u_bank0    +35.7              +179.8             +27.8              +63.2
u_bank1    +12.2              +142.6             +43.3              +50.2
u_bank2    +39.8              +169.1             +68.5              +16.3
u_bank3    -3.9               +253.8             +59.1              +6.8
========== ================== ================== ================== ==================

R21's flat run read -11.1 ps into bank 1 and -38.7 ps on the top's input
paths. The own clock slew check failed at one pin: the ``clk`` port
buffer's input read 62.5 ps at SS in both modes, where R21 read 46.8 ps.
Both routes take the 76 um run down the north channel on M5 with the same
non-default rule, and the cause was not traced.

::

    CLOCK SLEW FAIL geoduck_arf func slow: 6002 pins, 1 over the limit, max 62.5 ps at clkport_clk/A

The other own checks passed on R22 and R23: the writeback latency (8
cycles for every bank, count and mode), the reset simulations of the RTL
and both netlists, the scan shift through 24 of 24 chains, the SLVT share
(bank 23.37%, top 8.82%, whole 18.99%), the bank's utilization (52.06%)
and the plain channels (9.81 um), and idle power (10.3%, 5.64 of
54.87 mW).

``make report-hold-buffers`` counted 3,866 hold buffers in R23's top,
against R21's 4,544: 3,097 by the end of the clock step (placement
included), 494 at global routing and 275 in the ECO rounds, where R21's
round inserted 1,153. The bank holds 3,027, none from its ECO check, which
found nothing to repair.

10 Not Run
==========

The fifth pass ran no single ``make signoff`` from an empty build folder:
the bank and the top were built by ``make bank`` and ``make top`` in one
fresh clone and signed off step by step. The top was restarted three
times at later commits: once from synthesis, since the commit also carried
the top constraints' switch for the hand-off timing models, and twice from
its clock step, for changes of its clock file alone. A third ECO round, which the last check's -2.4 ps
called for, was not run, and the causes of the port skew and the ``clk``
port buffer's slew were not traced.

11 Hand-off Views
=================

``make handoff NUM_CORES=6`` then built the hand-off views of R22 and R23
in 518 seconds, and its check passed on all 30. The largest are the top's
GDS with the banks (88.1 MB), its SPEF (63.3 MB, the same extraction for
each corner) and its netlist (4.0 MB); each Liberty model of the top is
1.05 MB and of the bank 0.89 MB.

::

    HANDOFF PASS: 30 views in build/handoff
