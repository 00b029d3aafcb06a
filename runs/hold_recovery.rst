=====================================================================
Hold Recovery, Runs C8 to C12, E4, R28, R29, S25 and S26
=====================================================================

1 Hold Buffers of Release 1.0
=============================

Release 1.0 (R26 and R27) holds 15,982 hold buffers, 15.5% of its 103,437
placed cells. ``make report-hold-buffers`` now also classes each buffer by
the driver at the root of its chain, traced back through hold buffers and
through one plain buffer to a port. The classes of the final databases of
R26 and R27 are given in the following table, with the stage that inserted
them.

==================================== ============ ============ ===========================
Class                                Bank (R26)   Top (R27)    Stage (clock, route, ECO)
==================================== ============ ============ ===========================
bank ``op_*`` and ``rst_n`` inputs   1,853                     bank 1,834 / 19 / 0
top accumulate inputs ``acc*``                    2,351        top 1,727 / 506 / 118
scan links, register to ``SI``       1,124        1,436        bank 1,077 / 47 / 0,
                                                               top 1,268 / 58 / 110
register to ``SI`` and logic         13           4
register to logic                    18           10
``scan_in*`` inputs                  12           7
``wbreq_*`` inputs                                35
other inputs, bank outputs, logic    0            59
total                                3,020        3,902
==================================== ============ ============ ===========================

The four banks thus hold 12,080 of the 15,982. Of each bank's 3,020, 1,853
pad the operation inputs, about 3.5 on each ``op_addend`` pin, and 1,124
pad scan links.

1.1 Bank inputs
---------------

``scripts/report_bank_inputs.tcl`` times the top and the four banks flat
at FF with both final SPEFs and gives, for each bank's ``op_*`` and
``rst_n`` pin, the earliest arrival of a path launched by a top register,
against the mean clock arrival at that bank's own registers. The minima per
placement are given in the following table. Functional and shift mode give
the same figures, and every one of the 2,128 pins has a register-launched
path.

========= =============== ========================== ============================
Bank      Earliest (ps)   Pin, launched by            Flat hold, worst pin (ps)
========= =============== ========================== ============================
u_bank0   31.9            ``op_addend[322]``,         +61.7 (``op_addend[354]``)
                          ``u_skid0.entry0[322]``
u_bank1   66.1            ``op_addend[401]``          +96.4
u_bank2   42.5            ``op_addend[327]``          +69.7
u_bank3   70.3            ``op_addend[452]``          +98.5
========= =============== ========================== ============================

The bank alone, against its own constraints with a minimum input delay of
0, reads +8.7 ps at worst (``op_addend[305]``), the figure of S23. The
arrivals of the shortest pins all come from the skid buffers' first entry,
and the hold-shortest 20 pins have at least 157 ps of setup slack at SS.

The plan derived a budget of about 53 ps as the flat +61.7 ps less the
bank's own +8.7 ps. Those are two different pins (``op_addend[354]`` and
``op_addend[305]``). Per pin, the flat slack less the bank's own slack is
44.1 ps at least, and the earliest arrival from the bank's mean is 31.9
ps. The budget follows the measured arrival (section 2). The difference of
about 12 ps between the two readings is the reference of the bank's
constraints: ``at_mean_arrival`` counts the minimum delay from the early
clock arrival of the register nearest the mean, 181.3 ps at FF against a
mean of 193.3 ps.

Two further figures of the same sessions disagree with the plan. The top
does not keep to the 550 ps setup share at the bank inputs: 1,883 of the
2,128 pins arrive later than 550 ps after the bank's mean at SS (up to
776.1 ps at ``u_bank3/op_addend[293]``), and flat setup closes only
because the bank's own paths from those pins are short (worst flat setup
into a bank +12.6 ps). The bank's timing view is also optimistic for hold
on these pins: the top's view of each pin reads 8.7 to 11.1 ps more hold
slack than flat timing on average per placement, and up to 13.6 ps. Flat
timing, which reads the bank's netlist and SPEF, remains the check of both.

1.2 Scan links
--------------

``scripts/report_scan_links.tcl`` times every scan link (a register's
``SI`` and the register or port before it) at FF and classes it by clock
branch. On release 1.0 the classes are given in the following table, with
the skew of the link (capture less launch, as the hold check takes it) and
the buffers on it.

============================== ====== ======== ============== ==============
Class                          Links  Buffers  Skew (ps)      Slack without
                                                              buffers < 0
============================== ====== ======== ============== ==============
bank, same leaf                889    0        -0.9 to 1.8    0
bank, same gate, other leaf    573    39       0.5 to 16.0    2
bank, across gates             1,153  1,075    -11.2 to 45.9  276
bank, gated and ungated        27     23       -1.5 to 45.8   11
bank, from ``scan_in``         4      12       15.8 to 35.5   4
top, same leaf                 1,393  0        -2.3 to 1.9    0
top, same gate, other leaf     1,298  281      -6.8 to 23.6   0
top, across gates              1,156  1,081    2.0 to 27.5    194
top, gated and ungated         62     77       -7.6 to 30.5   27
top, ungated, other leaf       25     1        1.4 to 7.5     0
top, from ``scan_in``          4      7        14.6 to 45.1   2
============================== ====== ======== ============== ==============

No link inside one leaf needed a buffer: clock-to-``QN`` at FF is about 33
ps against the ``SI`` hold of about 5 ps, the 8 ps hold uncertainty and the
12 ps repair margin. The chains had been stitched by place alone and
crossed a leaf at 1,753 of the bank's 2,646 links and 2,541 of the top's
3,938.

2 Changes
=========

The changes are listed in the following table, each with its commit.

=================================== ======== ========================================
Change                              Commit   Cause
=================================== ======== ========================================
chains stitched by clock branch at  6805d96  links across gates took 1,075 of the
placement: registers grouped by              bank's 1,124 scan-link buffers
their clock gate, groups in a
serpentine of their centres
chains reordered by clock leaf at   31598a3  the leaves exist only after the clock
the clock step, before hold repair           tree; links between leaves of one
                                             gate took 281 of the top's buffers
bank ``op_*`` and ``rst_n``: hold   9202545  the top launches them from its own
budget 30 ps in both modes (SDC              registers only, the earliest 31.9 ps
and sign-off port entries);                  after the bank's mean at FF
``scan_in`` keeps 0
``CLOCK_PORT`` rule on the top's    6e0ea45  R23's 62.5 ps at the ``clk`` port
clock port nets: two free tracks             buffer came from 3.64 fF of coupling
on each side                                 to ``prdata[15]`` under the tree's
                                             one-track rule
ECO repair sets the placement       29d6ef7  section 5
estimate before it reads the SPEF
own checks read clock gate          3e83d64  section 6
Liberty copies
=================================== ======== ========================================

Unchanged: the RTL, the testbench, the external budgets (minimum delay 0),
the bank's 0.55/0.45 ns setup split, the uncertainties, derates and
exceptions, the hold repair margins (12 ps), the floorplans and the clock
plan.

The budget of 30 ps is the earliest arrival (31.9 ps) rounded down to 5
ps. The top pads nothing for it: with 30 ps in the bank's constraints the
top's view of its shortest pin was estimated at +37.0 ps of hold slack and
the flat slack at +27.5 ps, from each pin's hold-buffer delay on release
1.0. A budget of 40 ps would also pass the per-pin comparison of
section 1.1, with 4.1 ps left, and was not taken.

3 Clock Step Trials
===================

Each change was judged at the clock step, on placement parasitics, before
any routing. The trials are given in the following table. C9 and C11 ran
the top on release 1.0's bank views (10 threads), the others the bank at
8 threads.

===== ============ ===================================== ======== ======= ======= ==========
Run   Level        Changes                               Hold     Scan    Setup   Hold
                                                         buffers  links   (ps)    (ps)
===== ============ ===================================== ======== ======= ======= ==========
R26   arf_bank     release 1.0                           2,954    1,077   +17.7   +10.6
C8    arf_bank     stitch by branch                      1,872    n/a     +25.7   +10.9
C10   arf_bank     and reorder by leaf                   1,853    36      +25.7   +11.0
C12   arf_bank     and the 30 ps input budget            601      36      +53.7   +11.1
R27   geoduck_arf  release 1.0                           3,030    1,268   +13.5   +10.8
C9    geoduck_arf  stitch by branch                      2,069    304     +13.5   +11.3
C11   geoduck_arf  and reorder by leaf                   1,836    71      +13.3   +11.4
===== ============ ===================================== ======== ======= ======= ==========

The stitch reports each chain's branch crossings and link length by place
(``FLW-9117``), and the reorder the leaf and gate crossings before and
after (``FLW-9134``). In C11:

::

    [INFO FLW-9134] scan_reorder: chain 0 before, 1289 cells, 653 leaf and 4 gate crossings, 3129 um of links
    [INFO FLW-9134] scan_reorder: chain 0 after, 1289 cells, 151 leaf and 4 gate crossings, 2530 um of links

Over the top's four chains the reorder took the leaf crossings from 1,960
to 466 and the link length by place from 10,407 to 8,678 um, and over the
bank's from 1,088 to 339 and from 7,324 to 6,309 um. The chain count, the
ports and the chain lengths (bank 661 or 662 registers, top 1,289 to 1,290
and 69 on ``pclk``) did not change. C12's 498 buffers on the bank's
operation inputs are pins whose own paths are shorter than the 30 ps
budget allows for.

4 Full Run, R28, R29, S25 and S26
=================================

``make signoff`` ran at commit ``9202545`` from a fresh clone with an
empty build folder, started 18:31, with 8 threads for the bank and 10 for
the top. The same bank had been built once before in the working build
from the same content, and both builds gave the same sign-off figures.

4.1 Bank, R28 and S25
---------------------

R28's ECO check found nothing to repair (setup +51.7 ps, hold +6.8 ps, no
slew or load miss). S25 gave **SIGNOFF PASS** with 27 checks passed. Its
figures against release 1.0 are given in the following table.

============================= ===================== =====================
Figure                        R26 (S23)             R28 (S25)
============================= ===================== =====================
setup, func, SS / TT / FF     +20.5 / +146.3 /      +53.0 / +157.8 /
                              +214.3 ps             +215.9 ps
hold, SS / TT / FF            +28.0 / +13.8 /       +12.0 / +13.3 /
                              +7.3 ps               +6.8 ps
port skew at SS               30.0 ps               31.8 ps (limit 50)
clock slew, TT (sign-off)     40.3 ps               48.4 ps
IR drop, VDD / VSS            0.453 / 0.485%        0.476 / 0.485%
DRC, LVS, router markers      0, pass, 0            0, pass, 0
placed cells                  18,061                15,728
standard-cell area            2,473.3 um2           2,304.6 um2
utilization (sign-off)        52.05%                50.48%
hold buffers                  3,020                 682
============================= ===================== =====================

The worst setup path still runs from an operation input (``op_kind[1]``)
to a lane's port gate enable, now with 32.5 ps more slack, since the hold
buffers on the operation inputs had also delayed their long paths. The worst hold at SS moved to ``op_addend[334]``, which the
budget now leaves at +12.0 ps, and at FF it is a scan link across two lanes
(+6.8 ps). The hold buffers of R28 by class are given in the following
table.

==================================== ======== ======== ========
Class                                Clock    Global   Total
                                     step     route
==================================== ======== ======== ========
``op_*`` and ``rst_n`` inputs        498      74       572
scan links                           36       4        40
register to logic                    59       1        60
``scan_in*`` inputs                  8        2        10
total                                601      81       682
==================================== ======== ======== ========

The bank's utilization fell with its cells, from 52.05% to 50.48% by the
sign-off count, at the unchanged outline (section 4.7).

4.2 Top, first route of R29
---------------------------

The top's clock step on R28's views inserted 1,902 hold buffers (R27:
3,030): 1,784 on the accumulate inputs, 84 on scan links, 23 on other
inputs and 11 elsewhere. None delays a bank pin, so the top pads nothing for
the banks' new hold budget. Setup on placement parasitics read +19.6 ps
(R27: +13.5 ps) and hold +10.6 ps. Global routing had no overflow and
added 446 hold buffers (R27: 609), 387 of them on the accumulate inputs.

Detailed routing did not converge. From its fifth iteration on it held four
M7 spacing markers, every one between a clock port and an APB pin beside it
on the north edge, and 59 iterations later it still had them:

::

    violation type: Metal Spacing
        srcs: net:paddr[6] net:clk
        bbox = (154.0160, 253.6850) - (154.1120, 253.8000) on Layer M7
    violation type: Metal Spacing
        srcs: net:pwdata[21] net:pclk
        bbox = (156.0640, 253.4930) - (156.1600, 253.8000) on Layer M7

The ``CLOCK_PORT`` rule asked for 160 nm of M7 spacing around the port
nets, and the ports sit on M7 between APB pins 128 nm apart, so no route
could meet it. The run was stopped at 20:28, the rule was limited to M4 to
M6 (commit ``81fc87f``; the ports' long run down the north channel lies on
M5), and the same clone, with that commit pulled, rebuilt the top from its
clock step with ``make top``. Only the top's clock, routing, ECO and finish
stages ran again, since no other stage's inputs changed.

4.3 Top route and ECO rounds, R29
---------------------------------

The second route converged in 6 iterations and 32 minutes with no marker.
The first ECO check on it read setup -21.0 ps, hold -1.9 ps and 100 slew
misses. The first repair found no setup miss left once its 86 slew
buffers were in, inserted 108 hold buffers (R27's first round: 247) and
printed no ``EST-0027`` warning. Its routing stopped once at a pin without
access (``DRT-1231``) and passed on the retry. The second check read setup
-13.6 ps at ``u_bank3/op_addend[31]``, hold +4.8 ps and one slew miss, and
the second repair then stopped before it changed anything:

::

    [INFO FLW-9401] eco: setup -13.6 ps, hold 4.8 ps, 1 slew and 0 load misses
    repair_design -verbose -cap_margin 20 -slew_margin 20
    [ERROR EST-0104] inconsistent parasitics state

The placement estimate set up before the SPEF was read stopped
repair_design on the database that the first round's routing had written,
also with the incremental global route left out. Set up after the
incremental global route has started, with the SPEF read over it again, it
ran the same repair on the same database: one cell swap took
``u_bank3/op_addend[31]`` to +15.1 ps, and six hold buffers went in. That
order is commit ``7097311``.

A change of the ECO script also changes the bank's ECO key, and through the
bank's views the top's floorplan key, so ``make top`` would have rebuilt the
bank's ECO stage and the whole top. The bank's ECO round never reaches the
changed repair step (R28's check found nothing to repair), so the top's ECO
and finish stages were run again at ``7097311`` with ``make -o`` on the
stamps of every earlier stage of both levels, from R29's routed database.

The rerun's first two rounds repeated the stopped run's exactly (633 and
35 nets to route again, the same checks), and the third check found
nothing to repair:

::

    [INFO FLW-9401] eco: setup -13.6 ps, hold 4.8 ps, 1 slew and 0 load misses
    [INFO FLW-9403] eco: 35 nets to route again
    [INFO FLW-9401] eco: setup 7.5 ps, hold 5.1 ps, 0 slew and 0 load misses
    [INFO FLW-9402] eco: nothing to repair

Each round's routing stopped once at a pin without access and passed on
its retry. The final database holds 134 hold buffers from the ECO rounds
(R27: 263). The repair's own count line (``RSZ-0032``, 108 and 6) gives
only its last pass.

4.4 Hold buffers
----------------

The hold buffers of the final databases by class are given in the
following table (``scripts/report_hold_buffers.tcl``), against release 1.0.

==================================== ============ ============ ============ ============
Class                                Bank R26     Bank R28     Top R27      Top R29
==================================== ============ ============ ============ ============
bank ``op_*`` and ``rst_n`` inputs   1,853        572
top accumulate inputs                                          2,351        2,264
scan links                           1,124        40           1,436        126
register to logic, ``SI`` and logic  31           60           14           8
``scan_in*`` inputs                  12           10           7            2
other inputs, outputs and logic      0            0            94           82
level total                          3,020        682          3,902        2,482
whole design (four banks and top)    15,982                    5,210
==================================== ============ ============ ============ ============

The whole design holds 5,210 hold buffers against the target of at most
8,000, 10,772 fewer than release 1.0. The budget of 30 ps removed 1,281
of each bank's 1,853 input buffers, the ordering by clock branch 1,084 of
the bank's and 1,310 of the top's scan-link buffers. The accumulate inputs
keep theirs, as the plan intended.

4.5 Flat timing and own checks
------------------------------

``make flat-timing`` on R28 and R29 passed every session. Its summary is
given in the following table, against release 1.0 (shift figures of
release 1.0 from the rerun with the clock gate Liberty copies, section 6).

====== ====== ====== ================ ============ ============
Mode   Corner Check  Scope            R26 and R27  R28 and R29
====== ====== ====== ================ ============ ============
func   SS     setup  all              +12.6        +0.2
func   SS     hold   all              +18.6        +16.0
func   FF     hold   all              +7.3         +4.9
func   FF     hold   into the banks   +61.7        +33.6
shift  SS     setup  all              +852.5       +856.4
shift  SS     hold   all              +11.5        +8.8
shift  FF     hold   all              +7.3         +0.8
====== ====== ====== ================ ============ ============

The worst setup path runs from ``u_skid0.valid0`` into
``u_bank3/g_lane[0].u_lane.addend_b0[31]`` (+0.2 ps), the pin that the
top's second ECO round had repaired at the top's level (-13.6 ps to +15.1
ps on the bank's view). The top's view of that pin reads about 15 ps more
than flat timing, the bank view's setup optimism that section 1.1 found for
hold as well. The worst hold at FF in both modes runs from the port
``wbreq_count[0]`` to ``u_wb_sequencer.waiting_left[0]`` (+4.9 ps
functional, +0.8 ps shift), the path that R27's ECO had padded with two
buffers. Every slack is positive, and the margins are thinner than in
release 1.0.

``make report-bank-inputs`` on R28 and R29 finds the earliest
register-launched arrival at a bank's operation inputs 31.8 ps after the
bank's mean at FF (``u_bank0/op_addend[321]``, the same in both modes), and
65.2, 39.8 and 68.6 ps at ``u_bank1`` to ``u_bank3``. The budget of 30 ps
thus holds on the new layout with 1.8 ps to spare, and the worst flat hold
at a bank's operation input reads +33.6 ps.

4.6 Top sign-off, S26
---------------------

S26 gave **SIGNOFF PASS** with 28 checks passed. Its figures against
release 1.0 are given in the following table.

============================= ===================== =====================
Figure                        R27 (S24)             R29 (S26)
============================= ===================== =====================
setup, func, SS / TT / FF     +17.1 / +159.3 /      +7.5 / +183.2 /
                              +231.0 ps             +255.8 ps
setup, shift, SS              +852.5 ps             +856.4 ps
hold, func, SS / TT / FF      +13.2 / +16.2 /       +13.4 / +10.6 /
                              +11.9 ps              +5.1 ps
hold, shift, SS / TT / FF     +6.0 / +11.1 /        +6.2 / +4.6 /
                              +6.7 ps               +1.0 ps
port skew at SS / TT / FF     24.4 / 20.3 / 18.6 ps 21.9 / 22.7 / 23.2 ps
bank input transition, SS     80.7 ps               79.9 ps
IR drop, VDD / VSS            1.665 / 1.605%        1.661 / 1.601%
DRC, LVS, router markers      0, pass, 0            0, pass, 0
placed cells                  31,193                29,835
standard-cell area            4,016.5 um2           3,935.1 um2
============================= ===================== =====================

The worst setup path is the one that flat timing finds
(``u_skid0.valid0`` to ``u_bank3/op_addend[31]``), and the worst hold the
``wbreq_count[0]`` input into ``u_wb_sequencer.waiting_left[0]``. The
routing check noted that nets with a non-default rule were held to the
LEF's spacing, not to the rule's, so the ``CLOCK_PORT`` rule is the
router's only.

4.7 Own checks that failed
--------------------------

``make check-clock-slew`` failed at the top in all six sessions, while
the bank passed (52.5 ps at SS, ``bank_rst_n`` register):

::

    CLOCK SLEW FAIL geoduck_arf func slow: 5970 pins, 12 over the limit, max 89.8 ps at clkbuf_leaf_21_u_row_output.data_clk/A

The twelve pins are the inputs of the leaf buffers on
``clknet_2_2_0_u_row_output.data_clk``, which sit at x 251 to 257 um,
while their driver ``clkbuf_2_2_0_u_row_output.data_clk`` (BUFx24) stands
at x 294.9 um. The clock step moves a buffer to its loads when they lie
more than 40 um away and splits a buffer's loads into groups more than
30 um apart. On R29 it moved one other buffer and split three others,
and this driver kept its 41 um wire to twelve BUFx8 inputs (section 7).
Sign-off passed, because its slew check reads register clock pins only,
and the ECO rounds' last check counted no slew miss, so they left this net
as it was. The fix belongs to the top's clock step and needs a new top run
(section 7).

The bank's utilization fell with its cells: 50.48% by the own check
(50.48% by the sign-off count) at the unchanged outline, against 52%
within one point. The outline was fixed for this release, so the miss
stands until the bank's core is resized; both misses are listed in
``signoff/pending``.

4.8 Power, area and the other checks
------------------------------------

The other own checks passed on R28 and R29: the writeback latency (8
cycles for every bank, count and mode), the reset simulations of the RTL
and both netlists, the scan shift through 24 of 24 chains, the SLVT share
and idle power. Power and area against release 1.0 are given in the
following table.

=================================== ===================== =====================
Figure                              Release 1.0           Release 1.1 build
=================================== ===================== =====================
standard-cell power, full load      54.860 mW             53.645 mW
standard-cell power, idle           5.611 mW (10.23%)     5.670 mW (10.57%)
standard-cell area, bank / top      2,473.3 / 4,016.5 um2 2,304.6 / 3,935.1 um2
placed cells, bank / top / whole    18,061 / 31,193 /     15,728 / 29,835 /
                                    103,437               92,747
SLVT share, bank / top / whole      23.38 / 8.84 /        26.89 / 9.14 /
                                    19.00%                21.18%
scan links on one leaf net, bank /  889 / 1,393           2,303 / 3,464
top
hold buffers on scan links, bank /  1,149 / 1,447         50 / 128
top (``make report-scan-links``)
=================================== ===================== =====================

The SLVT share rose because the count of SLVT cells stayed about the same
(4,223 and 4,229 in a bank) while the hold buffers left the total. ``make handoff`` built and
checked all 30 views of the build in 366 s (HANDOFF PASS).

4.9 Wall time
-------------

The build took the following times. The bank's flow ran 18:31 to 19:03
and S25 8 minutes after it. The top's first attempt ran 19:11 to 20:28
(clock step 12 minutes, global routing 10, detailed routing stopped after
65). The second ran from its clock step 20:29 to 22:04 (clock step 13
minutes, routing 42, ECO rounds until the second repair stopped). The
third ran the ECO rounds and the finish 22:07 to 23:44 (97 minutes, of
which each routing took 20 to 30 minutes with one retry). S26 took 24
minutes, beside the own checks (flat timing 20 minutes with two sign-off
runs on the machine) and the top's release run, which was stopped after
17 minutes to leave the machine to S26. From the start to the last check
the build took 5 h 45 min, with about 2 h 10 min spent in the two stopped
attempts.

5 ECO Setup Loss, E4
====================

R27's first ECO round took current_left[6] from +64.8 ps to -23.3 ps of
setup. E4 replayed the round from R27's routed database at ``1f2defd``.
Its check and repair reproduced R27's logs line for line (setup +5.9 ps,
hold -8.7 ps, 110 slew misses, 113 slew buffers, 247 hold buffers). Its
routing at 10 threads was stopped at 19.6 GB, because another run shared
the memory, so the routed figure was rebuilt from R27's final database
with round 2's four cell swaps put back. It reads -23.2 ps at the same
endpoint.

Hold repair put two ``BUFx2`` in series on the input net of
``wbreq_count[0]``, for ``u_wb_sequencer.waiting_left[0]``, which read
+9.1 ps and asked 2.9 ps to reach the margin. The same input buffer
(``input1141``) feeds the ``current_left[6]`` logic. The repair read the
SPEF with no parasitics source (``EST-0027 no estimated parasitics. Using
wire load models.``), so the two new nets had no wire and the split port
net kept its old extraction. The delay of the path in the three views is
given in the following table.

================================ ============ ============ ============
Part of the path                 Check 1      Repair view  Routed
================================ ============ ============ ============
port net                         48.9         25.4         11.9
``hold21307``, its wire          none         47.0         56.2
``hold21133``, its wire          none         28.8         76.4
``input1141``                    51.9         29.0         45.7
slack at current_left[6] D       +64.8        +37.8        -23.2
================================ ============ ============ ============

The repair saw a cost of 27 ps and kept the path above its 10 ps setup
margin, while the routed cost was 88 ps. Legalization, which moved
``hold21307`` 18.1 um toward the port, adds about 9 ps of it. The round
now sets the placement estimate before it reads the SPEF: the nets that
the repair makes or changes are then estimated, and every other net keeps
its extracted parasitics. In E4's replay with that change the repair
inserted 204 hold buffers instead of 247, the largest legalization move
fell from 55.0 to 40.8 um, current_left[6] kept +64.8 ps, and the worst
setup on a global-route estimate of the changed nets was +3.1 ps
(``in_flight[7]``, one hold buffer on ``wbrow_ready``). Its routed check
was not run. Nets that the repair tried and then left keep the placement
estimate, which reads them about 3 fF heavier than extracted, the safe
side for setup.

6 Shift Mode in the Own Checks
==============================

The project's flat timing and clock slew check read the kit's sequential
libraries as they are. Their clock gates hold three arcs from ``CLK`` to
``GCLK``: two conditional fall arcs (``(ENA) + (!ENA * SE)`` and
``(!ENA * !SE)``) and an unconditional arc, the only one that carries the
rise. OpenSTA disables an unconditional arc whenever a conditional arc
between the same pins evaluates to 1, and with ``test_mode`` high by case
analysis the first condition does. In shift mode every register behind a
clock gate thus had no rising clock, and the checks passed on what was
left, as the following lines of release 1.0's flat timing summary show.

::

    shift  fast   hold   all                4.2         0.0         0
    shift  fast   hold   out_of_bank       none           -         -
    shift  fast   bank   u_bank0      hold in 133.2, out 131.5 ps

``scripts/clock_gate_liberty.tcl`` now writes copies of the sequential
libraries without the gates' arc conditions under ``build/liberty``, and
every session of both checks reads them. With ``SE`` high the latch output
is high and ``GCLK`` follows ``CLK``, so the arcs hold without their
conditions. A session now also stops when a register clock pin has no
clock arrival on both edges, and it was seen to stop on the stock
libraries in shift mode (``FLAT ERROR shift fast: 14338 register clock
pins (10504 in the banks) without a clock arrival on both edges``).

The checks were run again on release 1.0 with the copies. The functional
sessions gave the same figures. The shift figures are given in the
following table.

=============================== ================ ================
Figure, release 1.0             Stock libraries  Clock gate copies
=============================== ================ ================
shift hold at FF, all           +4.2 ps          +7.3 ps
shift hold at SS, all           +16.3 ps         +11.5 ps
shift hold at FF, out of banks  none             +11.5 ps
shift setup at SS, out of banks none             +9,074.3 ps
endpoints timed, top            224 of 9,131     8,733
clock slew, bank / top at SS    48.1 / 48.8 ps   48.1 / 48.8 ps
=============================== ================ ================

The worst shift hold at FF is a scan link in each bank
(``u_ctrl.select_wide[5]`` to ``g_lane[5].u_lane.result_b3[62]`` ``SI``)
behind ``u_copy_gate``, a path that the earlier sessions did not time.
Release 1.0's shift-mode flat figures in the README are corrected to
these. Sign-off itself was not affected, since the sign-off command reads
libraries of its own.

7 Row Output Clock Slew, C13
============================

The clock step's first pass of ``move_to_loads`` visits the row output
tree's level-two buffers before the load groups are split. When it reached
``clkbuf_2_2_0_u_row_output.data_clk``, every other load of its input net
``clknet_0_u_row_output.data_clk`` still stood near the root buffer at
x 294.9 um, so the move would have lengthened that net by about as much as
it saved, and the rule left the buffer in place. The split that follows
put three twins and one moved buffer beside the same leaf buffers at
x 251 to 257 um, which carried the input net west. The clock step now runs
a second pass after the split (``b2afbe3``).

C13 is the top's clock step alone, run from R29's placement on R28's bank
views at ``b2afbe3`` (10 threads). Its log shows the second pass:

::

    [INFO FLW-9216] clock_tree: clkbuf_2_2_0_u_row_output.data_clk moved 46.0 um to its loads, its input net 0.1 um longer

The slews on the row output tree were read on both clock step databases
with a placement estimate at SS that uses the platform's wire RC. That
estimate is pessimistic, since it reads the port buffer inputs at 81.4 ps
on R29, where the routed layout reads 46.7 and 51.2 ps. The figures are
given in the following table.

====================================== ============ ============
Figure (placement estimate, SS)        R29          C13
====================================== ============ ============
worst input on ``clknet_2_2_0``        122.2 ps     29.6 ps
worst input on ``clknet_0``            70.9 ps      79.5 ps
clock step setup, worst slack          +19.6 ps     +19.9 ps
clock step hold, worst slack           +10.6 ps     +11.2 ps
====================================== ============ ============

On R29 the worst input on ``clknet_0`` read 70.9 ps on this estimate and
47.0 ps routed (``clkbuf_2_3_0_u_row_output.data_clk_twin/A``). C13's
79.5 ps is expected to route at about 53 ps on that ratio, which is under
the 60 ps limit but closer to it than before. The other steps of the clock
step gave the same decisions as R29 (five delay buffers, two delay chain
buffers out, five balance buffers). C13 was not routed, so the fix is
judged on the next full run.

8 Full Run, R30, R31, S27 and S28
=================================

``make signoff`` ran at ``b2afbe3`` from a fresh clone with an empty build
folder, from 00:53 to 04:14 (12,029 s), uninterrupted. The bank took 35
minutes and S27 5 minutes. The top's placement ended at 01:42, its clock
step took 19 minutes, global routing 6 and detailed routing 40, the ECO
stage 28 and the finish 6. S28 took 28 minutes beside the top's release
run, and the own checks the last 24. The only failed step was
``check-utilization``:

::

    FAIL utilization_arf_bank: 50.48% (5424.0 of 10744.3 um2, 28352 fill cells left out), target 52% within 1 point
    signoff: failed: check-utilization

8.1 Bank, R30 and S27
---------------------

R30's final netlist and DEF are the same files as R28's (equal MD5 sums),
since no input of the bank changed. S27 gave **SIGNOFF PASS** with 27
checks passed and the figures of S25 (section 4.1).

8.2 Top, R31 and S28
--------------------

The clock step gave C13's figures exactly. Global routing had no overflow
(24.4% of the resources used) and added 406 hold buffers (R29: 446).
Detailed routing reached 0 markers in its seventh iteration. The ECO
stage needed one round:

::

    [INFO FLW-9401] eco: setup 22.3 ps, hold -3.5 ps, 48 slew and 0 load misses
    [INFO RSZ-0038] Inserted 90 buffers in 95 nets.
    [INFO RSZ-0032] Inserted 73 hold buffers.
    [INFO FLW-9403] eco: 555 nets to route again
    [INFO FLW-9401] eco: setup 15.3 ps, hold 9.4 ps, 0 slew and 0 load misses

R29 had needed two rounds from a first check of -21.0 ps setup. S28 gave
**SIGNOFF PASS** with 28 checks passed. Its figures against S26 are given
in the following table.

============================= ===================== =====================
Figure                        R29 (S26)             R31 (S28)
============================= ===================== =====================
setup, func, SS / TT / FF     +7.5 / +183.2 /       +15.6 / +161.4 /
                              +255.8 ps             +235.1 ps
setup, shift, SS              +856.4 ps             +857.1 ps
hold, func, SS / TT / FF      +13.4 / +10.6 /       +15.3 / +13.9 /
                              +5.1 ps               +9.5 ps
hold, shift, SS / TT / FF     +6.2 / +4.6 /         +8.1 / +8.8 /
                              +1.0 ps               +5.4 ps
port skew at SS / TT / FF     21.9 / 22.7 / 23.2 ps 18.2 / 14.3 / 12.3 ps
bank input transition, SS     79.9 ps               95.7 ps
IR drop, VDD / VSS            1.661 / 1.601%        1.661 / 1.601%
DRC, LVS, router markers      0, pass, 0            0, pass, 0
placed cells                  29,835                29,784
standard-cell area            3,935.1 um2           3,931.9 um2
============================= ===================== =====================

The worst setup path is now ``wbrow_ready`` into
``u_wb_sequencer.in_flight[7]``, and the worst hold the ``wbreq_count[2]``
and ``wbreq_count[3]`` inputs into ``u_wb_sequencer.waiting_left``. The
transition at the bank input pins rose to 95.7 ps at
``u_bank3/op_addend[384]``, under the limit of 100 ps with less margin
than before. That pin's net is 74 um long, from a ``BUFx12f`` that the
flow's design repair put in (``wire19795``), where R29 had a
``BUFx24`` 87 um away. The cause of the smaller size was not traced.

8.3 Own checks
--------------

Every own check passed except the bank's utilization. The clock slew
check passed in all twelve sessions:

::

    CLOCK SLEW PASS geoduck_arf func slow: 5970 pins, 0 over the limit, max 51.0 ps at clkport_pclk/A

The moved ``clkbuf_2_2_0_u_row_output.data_clk`` (now a BUFx12) reads
49.9 ps at its input at SS, and the twelve leaf buffer inputs that it
drives are not among the 50 slowest pins of the report (under 41.5 ps). On
R29 they read 78.7 to 89.8 ps. Flat timing passed every session. Its
summary against R28 and R29 is given in the following table.

====== ====== ====== ================ ============ ============
Mode   Corner Check  Scope            R28 and R29  R30 and R31
====== ====== ====== ================ ============ ============
func   SS     setup  all              +0.2         +10.7
func   SS     setup  into the banks   +0.2         +14.1
func   SS     hold   all              +16.0        +19.1
func   FF     hold   all              +4.9         +6.8
func   FF     hold   into the banks   +33.6        +31.6
shift  SS     setup  all              +856.4       +857.1
shift  SS     hold   all              +8.8         +11.9
shift  FF     hold   all              +0.8         +6.5
====== ====== ====== ================ ============ ============

The worst flat setup path is the top's own ``wbrow_ready`` to
``u_wb_sequencer.in_flight[7]`` (+10.7 ps, S28 +15.6 ps), and the worst
into a bank runs from ``u_skid0.valid0`` into
``u_bank3/g_lane[0].u_lane.addend_b0[6]`` (+14.1 ps). The worst functional
hold at FF is a scan link inside each bank (``addend_b0[23]`` to
``result_b3[42]``, +6.8 ps, S27's figure), and the worst shift hold at FF
the ``wbreq_count[3]`` input (+6.5 ps). ``make report-bank-inputs`` finds
the earliest register-launched arrival at a bank's operation inputs 31.9
ps after the bank's mean at FF (``u_bank0/op_addend[321]``, both modes),
and 62.8, 39.2 and 67.0 ps at ``u_bank1`` to ``u_bank3``, so the budget of
30 ps holds on R31 with 1.9 ps to spare.

The other own checks gave the figures of the following table.

=================================== ===================== =====================
Figure                              R28 and R29           R30 and R31
=================================== ===================== =====================
writeback latency                   8 cycles              8 cycles
scan shift                          24 of 24 chains       24 of 24 chains
reset simulation, RTL and netlists  pass                  pass
standard-cell power, full load      53.645 mW             53.618 mW
standard-cell power, idle           5.670 mW (10.57%)     5.669 mW (10.57%)
SLVT share, bank / top / whole      26.89 / 9.14 /        26.89 / 9.15 /
                                    21.18%                21.19%
bank utilization                    50.48%                50.48%
plain channel                       9.81 um               9.81 um
=================================== ===================== =====================

8.4 Hold buffers
----------------

``make report-hold-buffers`` counts 682 in each bank, as in R28, and
2,431 at the top (R29: 2,482). The top's classes are given in the
following table.

==================================== ============ ============
Class, top                           R29          R31
==================================== ============ ============
accumulate inputs                    2,264        2,242
scan links                           126          95
``scan_in*``, ``wbreq_*``, other     67           70
inputs
register to logic, macro output,     25           24
other logic
total                                2,482        2,431
==================================== ============ ============

The whole design holds 5,159 hold buffers (R28 and R29: 5,210; release
1.0: 15,982). ``make report-scan-links`` finds 97 hold buffers on the
top's 3,938 scan links and 50 on each bank's 2,646, with no buffer on a
link inside one leaf net.

8.5 Release runs and hand-off
-----------------------------

``signoff run --release`` on the bank (01:41 to 01:47) failed on its
control mutants only, 13 of 20 by the top-level testbench against a bar
of 14, as on R28. On the top (03:29 to 03:58, beside S28) it failed only
``levels``, which reads the bank's release report:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail arf_bank: .../signoff_release/arf_bank/report.json says FAIL

Every other check of the top's release run passed, the top's own mutants
among them. ``make handoff`` built and checked all 30 views in 395 s
(HANDOFF PASS).

9 Not Run
=========

- E4's routed check. The ECO change was measured on R29 and R31 instead,
  where the first round put 108 and 73 hold buffers and lost no setup.
- The ``CLOCK_PORT`` rule's effect was read only as the result: the
  ``clk`` port buffer's input reads 47.8 ps at SS on R31 and the ``pclk``
  one 51.0 ps, under the limit (R27, without the rule, read 40.6 ps at the
  ``clk`` one, and R23 62.5 ps). No run of the same layout without the
  rule was made, so the rule's own share is not known.
- The bank's utilization (section 4.7) was not repaired. It needs a new
  bank outline, which this release keeps.
- CI was not run at ``b2afbe3``. That commit changes only the top's clock
  step, which CI does not reach.
