=====================================================================
Outline Recovery, Runs P6 to P9, E5, R32, R33, S29 and S30
=====================================================================

1 Bank Core Options, P6 to P9
=============================

Release 1.1's bank (R30) used 5,424 um2 of cells, taps and macros in a core
of 10,744 um2 (50.48%), so 52% needs a core of about 10,430 um2. Two cuts
give that with an odd row count, so that the rails of the mirrored
placements still line up.

* Option A takes 8 rows (2.16 um) off the port strip: 149.04 x 69.93 um,
  259 rows, 10,422 um2. The pins and the band stay, and the top's die loses
  4.32 um of height (310.08 x 249.48 um, 1.24:1).
* Option B takes 80 sites (4.32 um) off the width, 1.08 um from each lane
  channel: 144.72 x 72.09 um, 267 rows, 10,433 um2. The mirrored east banks
  move by 8.64 um, 240 M3 pitches, so their pins stay on the top's tracks.
  The top's die becomes 301.44 x 253.80 um (1.19:1).

Both were built from R30's netlist and settings, side by side in clones of
commit ``0963412`` with only the outlines changed, 8 threads for A and 7 for
B. Each bank was placed, reported in both modes (``flow/lib/report_place.tcl``),
taken through its clock step and globally routed. Each top was then
synthesized, floorplanned and placed on the views of its placed bank. The
same placed report was read on R30's and R31's placements as the reference.
The figures are given in the following table. Setup is functional mode at
SS with scan, gates, OCV, the memory derate and uncertainty in.

=================================== ============= ============= =============
Figure                              R30 / R31     A (P6, P8)    B (P7, P9)
=================================== ============= ============= =============
bank core (um2)                     10,744        10,422        10,433
bank placed setup, func             +151.8 ps     +112.8 ps     +155.2 ps
bank placed setup, shift            +4,716.5 ps   +4,721.0 ps   +4,709.9 ps
bank placed utilization             48.8%         50.3%         50.3%
bank clock step setup / hold        +53.7 / +11.1 +33.8 / +10.7 +27.4 / +11.1
bank global route wire              175,521 um    182,345 um    176,327 um
bank global route use / overflow    25.1% / 0     27.3% / 0     26.3% / 0
bank global route M3 use            not read      44.7%         44.0%
bank hold buffers at global route   81            105           18
top placed setup, func              +4.0 ps       +51.4 ps      +42.2 ps
top placed utilization              64.7%         63.7%         64.4%
=================================== ============= ============= =============

R31's top was placed on the routed bank's views and the trial tops on the
placed banks' views, whose clock arrives ideally, so its placed setup is
not comparable with theirs. After the clock step's repair both options
read lower than R30, and A reads 6.4 ps better than B there, where B read
42.4 ps better at placement.

Option A packs the same port registers and control into a strip 2.16 um
lower. Its global route is 3.4% longer than R30's and its placed setup
39 ps worse, and global route added 105 hold buffers where B added 18. B
keeps the strip and narrows the lane channels, whose add loops did not
lose setup at placement. On B's placed top the bank pin spans run from
x 65.8 to 144.8 um (west banks) and 156.6 to 235.5 um (east banks). The
skid buffers lie from x 54.6 um east, as on A (57.8 um), and the east span
ends 15.4 um short of the staging buffers at x 250.9 um (A: 19.6 um). The
band's ends keep their room, so the span stays at 80 um and is not
narrowed. The top's placed setup is 9.2 ps lower on B, within the spread
of a placement, and positive in both.

Option B is built: better bank setup and wire length at placement, no
overflow, fewer hold buffers, and an aspect nearer 1.2:1. Its die is
76,505 um2 against 77,358 um2 for A. No congestion picture was drawn, since
the flow's image script cannot switch the GUI's heat maps on offscreen. The
per-layer use and overflow above come from the global router's report.

The north channel's bounds and the east band's edge in
``scripts/check_floorplan.tcl`` now follow the outline. On B's placed top
the check failed chain 1, as it also does on R31's placement: its chain
trace stopped at the first output port, and the last row output register
of chain 1 drives ``wbrow_data[141]`` through an inverter one stage nearer
than ``scan_out[1]``. The trace now ends only at a scan output, and the
top passes. ``make check-floorplan-bad`` still fails on its bad bank.

2 Bank Input Transition, E5
===========================

R31 read 95.7 ps at SS on ``u_bank3/op_addend[384]``, against the bank
view's limit of 100 ps (R29: 79.9 ps at ``u_bank3/op_addend[135]``, where
this pin read 64.6 ps). The driver was traced through R31's databases:

* From global placement to the routed database, the pin is driven by
  ``place14988``, a BUFx24 from the placement repair, over about 106 um
  of wire. The routed, extracted database of R31 reads 89.6 ps there.
* The first ECO round inserted ``wire19795``, a BUFx12f, 12.7 um from
  ``place14988``, with 79.6 um of Steiner estimate to the pin. Nothing
  resized it later.

The round's check found 48 slew misses, and the design repair then worked
with the placement margin of 20%::

    [INFO FLW-9401] eco: setup 22.3 ps, hold -3.5 ps, 48 slew and 0 load misses
    repair_design -verbose -cap_margin 20 -slew_margin 20
    [INFO RSZ-0034] Found 95 slew violations.
    [INFO RSZ-0038] Inserted 90 buffers in 95 nets.

The margin made every routed net above 80 ps a target, including this one,
which passed. The repair sized the new buffer on the placement estimate
(32.3 ohm/um and 0.173 fF/um on the Steiner length): 13.8 fF and 56.2 ps.
The ECO route took 113.5 um over M4 to M6 and 22.7 fF, and the pin read
95.7 ps. The estimate's resistance was close (2.57 against 2.62 kohm); its
capacitance was 1.65 times low, from the detour and coupling. A larger
driver would not have helped much: on the routed wire a BUFx24 reads
89.7 ps.

The cause is the margin, which is meant for estimated wires, applied to
extracted ones. ``flow/lib/eco.tcl`` now holds every signal net that meets
its slew and load limits on its extracted wires as do-not-touch during the
round's design repair, so only the nets that miss are rebuffered, still
with the 20% margin on their new estimated wires. The nets come from the
timer's violator reports, and the round stops if their count differs from
the timer's miss count. Run E5 repeated R31's first ECO round with the new
script on R31's routed database::

    [INFO FLW-9401] eco: setup 22.3 ps, hold -3.5 ps, 48 slew and 0 load misses
    [INFO FLW-9408] eco: 2 nets open to the design repair, 32916 held
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.

The 48 missed pins lie on 2 nets. Both rounds then inserted 73 hold
buffers, and 258 nets were to be routed again, against 555 in R31.

3 Bank Input Hold Budget
========================

The bank's ``op_*`` and ``rst_n`` carry a minimum input delay of 30 ps in
both modes. ``make report-bank-inputs`` reads, for every one of those pins
of the four placements, the earliest arrival launched by a top register,
from the bank's mean clock arrival, at FF in both modes. Its flat sessions
at FF now compare each arrival with the minimum input delay that the bank's
own constraints of the mode set on that port, and fail below it. ``make
report-bank-inputs-bad`` raises the budget to 60 ps in a copy of the
functional constraints, and the session fails::

    BANK INPUTS FAIL flat func fast: earliest arrival 31.9 from the bank's mean at u_bank0/op_addend[321], hold budget 60.0 (build/reports/bank_inputs_bad/sdc/arf_bank.func.sdc), margin -28.1

``make report-bank-inputs-cts`` reads the same arrivals on the top's clock
step database, with placement-estimated parasitics (the platform's layer
values and the clock step's own clock wire setting), against the routed
bank. On R31 it read 31.5 ps at the clock step and 31.9 ps routed, both at
``u_bank0/op_addend[321]``. ``rst_n`` is in both reports.

4 First Full Run, R32 and R33
=============================

``make signoff`` ran at commit ``9494f72`` from a fresh clone with an empty
build folder. The bank, R32, closed, and its sign-off run S29 gave
**SIGNOFF PASS** with 27 checks passed (setup at SS +21.5 ps, hold at FF
+10.9 ps). Its final utilization is 52.14%. The top, R33, stopped in its
clock step::

    [ERROR FLW-9133] scan_reorder: chain 0 does not end at scan_out_gate_0
    Error: cts.tcl, 90 FLW-9133

The clock step traces each scan chain from its input port before it
reorders the chain by clock leaf. The trace followed a register's ``QN``
net through repair buffers only where the net had exactly one buffer load.
On R33's placement the link from ``u_row_assembly.stage_round_mode[0]``
runs through ``wire16973``, whose output net feeds both ``load_slew16972``
(on to the next register's ``SI``) and ``place16249`` (functional fan-out),
so the trace ended there with 555 of chain 0's 1,289 registers. Chain 2
broke the same way at 99 of 1,290. R31's placement has no such branch on a
scan link. ``flow/lib/scan_reorder.tcl`` now
searches every buffer branch, breadth first, and only the link's own branch
reaches an ``SI``. Buffers that the relink leaves without loads are removed
until none is left, since a chain of two such buffers left the first one
driving nothing. On R33's placement the trace gives 1,289, 1,290, 1,290 and
69 registers. On the bank's placement and on R31's it gives the same chains
and passed buffers as before.

5 Full Run, R35, R36, S30 and S31
=================================

``make signoff`` ran at commit ``b40b702`` from a fresh clone with an empty
build folder, uninterrupted, with 8 threads for the bank and 10 for the
top. Every step passed (``signoff: every step passed``) in 13,205 s
(3 h 40 min). The bank, R35, has the same netlist as R32, and its sign-off
run S30 gave the same figures as S29.

5.1 Top, R36
------------

The top's clock step read +13.6 ps of setup and +11.0 ps of hold on
placement parasitics, with the four chains at 1,289, 1,290, 1,290 and 69
registers. Global routing had no overflow and inserted 363 hold buffers.
Detailed routing ended with 0 violations (16,098 after the first
iteration, R31 16,159). The first ECO check and its repair::

    [INFO FLW-9401] eco: setup 10.5 ps, hold -0.5 ps, 38 slew and 0 load misses
    [INFO FLW-9408] eco: 1 nets open to the design repair, 33051 held
    [INFO FLW-9403] eco: 372 nets to route again
    [INFO FLW-9401] eco: setup 10.0 ps, hold 9.0 ps, 0 slew and 0 load misses

S31 gave **SIGNOFF PASS** with 28 checks passed. Its figures against R31
are given in the following table.

================================ ======================== ========================
Figure                           R31 (S28)                R36 (S31)
================================ ======================== ========================
setup, func, SS / TT / FF        +15.6 / +161.4 / +235.1  +10.0 / +160.2 / +232.7
setup, shift, SS                 +857.1 ps                +836.5 ps
hold, func, SS / TT / FF         +15.3 / +13.9 / +9.5     +14.6 / +13.1 / +8.9
hold, shift, SS / TT / FF        +8.1 / +8.8 / +5.4       +7.5 / +7.9 / +3.8
port skew, clk, SS               18.2 ps                  22.0 ps
bank input transition, SS        95.7 ps                  90.2 ps
static IR, VDD / VSS             1.661 / 1.601%           1.297 / 1.587%
standard-cell area               3,931.9 um2              3,948.1 um2
die area                         78,698 um2               76,505 um2
================================ ======================== ========================

The worst setup at SS runs from ``u_skid1.valid0`` to
``u_bank3/op_addend[124]``. The worst bank input transition is 90.2 ps at
``u_bank2/op_addend[213]``, 9.8 ps inside the limit, against 4.3 ps on R31
and 19.3 ps on release 1.0 (80.7 ps). It was not traced further.

5.2 Bank, R35
-------------

S30 gave **SIGNOFF PASS** with 27 checks passed: setup at SS +21.5 ps (R30
+53.0 ps), TT +140.2 ps, FF +203.6 ps, hold at FF +10.9 ps and at SS
+10.4 ps, port skew 23.4 ps, static IR 0.496% VDD and 0.485% VSS. Its worst
setup path runs from ``op_kind[0]`` to a lane's port clock gate enable. The
final layout uses 5,439.6 um2 of its 10,432.9 um2 core, 52.14%.

5.3 Bank input budget
---------------------

``make report-bank-inputs-cts`` on R36's clock step and ``make
report-bank-inputs`` on the routed, extracted top (both run from commit
``6fbd862`` on the build of this run) passed in both modes::

    BANK INPUTS PASS flat func fast: earliest arrival 32.3 from the bank's mean at u_bank0/op_addend[220], hold budget 30.0 (minimum input delay of constraints/arf_bank.func.sdc), margin 2.3
    BANK INPUTS PASS flat func fast: earliest arrival 33.5 from the bank's mean at u_bank0/op_addend[220], hold budget 30.0 (minimum input delay of constraints/arf_bank.func.sdc), margin 3.5

The earliest arrivals per bank, the same in both modes, are given in the
following table. The earliest ``rst_n`` arrives 88.4 ps after the bank's
mean at the clock step. The budget of 30 ps holds, so the bank was not
closed again.

========== ===================== =====================
Bank       Clock step (ps)       Routed (ps)
========== ===================== =====================
u_bank0    32.3                  33.5
u_bank1    72.9                  66.6
u_bank2    41.3                  41.5
u_bank3    69.1                  69.7
========== ===================== =====================

5.4 Own checks and hold buffers
-------------------------------

Flat timing passed in both modes: functional setup at SS +8.3 ps (+8.3 ps
into ``u_bank3``), hold at SS +20.0 ps and at FF +6.2 ps, shift setup
+836.5 ps, shift hold at SS +12.9 ps and at FF +5.1 ps, hold into the banks
at FF +33.8 ps. Clock slew is 57.3 ps in the bank and 53.1 ps at the top at
SS, against 60 ps. Idle power is 5.754 of 53.625 mW, 10.73%. The SLVT share
is 26.60% in the bank, 9.05% at the top and 21.00% over the whole design.
The latency is 8 cycles, all 24 chains shift, and the four-state reset
simulation passes on the RTL and the netlists. The bank's utilization is
52.14% and the plain channel 9.81 um.

``make report-hold-buffers`` counts 868 in each bank (708 on ``op_*`` and
``rst_n``, 39 on scan links, 111 register to logic, 9 on ``scan_in``, 1
other) and 2,594 at the top (2,308 on the accumulate inputs, 100 on scan
links, 93 register to logic, 43 on other inputs, 50 other), 6,066 in all
(release 1.1: 5,159, with 682 in each bank). The bank's count rose with the
narrower lane channels, and its utilization includes them.

5.5 Release runs and hand-off
-----------------------------

``signoff run --release`` gave SIGNOFF FAIL on the bank's control mutants
only (13 of 20 by the top-level testbench, bar 14), and at the top on
``levels`` only, which reads the bank's release report; the top's 28 other
checks passed. ``make handoff`` gave HANDOFF PASS with 30 views in 483 s.

6 Not Run
=========

* No congestion picture of the options was drawn (section 1).
* R34 was stopped in detailed routing, and its ECO rounds were not run.
* The rise of the bank's setup at SS from +53.0 ps to +21.5 ps, on a path
  from ``op_kind[0]`` to a port clock gate, was not traced.
* The layout without the top's clock port rule, and E4's routed check, are
  still not run.
