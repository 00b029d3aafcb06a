======================
Geoduck-ARF Run Record
======================

1 Runs
======

Every implementation run is listed in the following table, newest last. All
setup timing is functional mode at SS (0.63 V, 100 C) with 5% OCV, the 10%
memory derate and 30 ps setup uncertainty, and hold is at FF with 8 ps. Until
the clock tree exists, clocks are ideal and hold is given for information
only. Clock tree runs give placement-parasitic timing after the step's
repair, routed runs the sign-off run's extracted timing. Figures that rest
on the typical-only memory views are estimates.

==== ============ ============= ======== ======== ========= ========= ===== ========= ===========================
#    Level        Stage         WNS (ps) TNS (ps) Hold (ps) Overflow  DRC   Util. (%) Record
==== ============ ============= ======== ======== ========= ========= ===== ========= ===========================
P1   arf_bank     3_place       +90.3    0        +4.5      not run   none  50.3      placement, section 3
P2   arf_bank     3_place       +162.7   0        +6.1      not run   none  47.2      placement, sections 2, 3
P3   geoduck_arf  3_place       -73.2    -307.0   +25.3     not run   none  64.3      placement, section 4
P4   geoduck_arf  3_place       +2.9     0        +25.2     not run   none  64.3      placement, section 4
P5   geoduck_arf  3_place       +42.8    0        +24.1     not run   none  64.3      bounds_compare.rst
T1   arf_bank     4_1_cts       -84.6    -22266   -346.6    not run   none  stopped   bank_cts_trial.rst
C1   arf_bank     4_1_cts       -5.0     stopped  -67.3     not run   none  stopped   bank_clock_tree.rst
C2   arf_bank     4_1_cts       +22.7    0        +8.0      not run   none  not read  bank_clock_tree.rst
C3   arf_bank     4_1_cts       stopped  stopped  -84.9     not run   none  stopped   bank_clock_tree.rst
C4   arf_bank     4_1_cts       +26.0    0        +8.4      not run   none  not read  bank_clock_tree.rst
R1   arf_bank     6_final       +26.4    0        +8.1      0         0     not read  bank_routed.rst (S1)
C5   arf_bank     4_1_cts       +32.0    0        +8.1      not run   none  not read  bank_routed.rst
R2   arf_bank     6_final       +29.9    0        +8.3      0         0     50.3      bank_routed.rst (S2, S3)
G1   geoduck_arf  5_1_grt       +14.8    0        +10.5     stopped   none  not read  top_pin_access.rst
G2   geoduck_arf  5_1_grt       +13.6    0        +10.0     stopped   none  not read  top_pin_access.rst
G3   geoduck_arf  5_1_grt       +14.4    0        +10.7     stopped   none  not read  top_pin_access.rst
G4   geoduck_arf  5_1_grt       not read not read not read  stopped   none  not read  top_pin_access.rst
G5   geoduck_arf  5_1_grt       +23.5    0        +10.4     stopped   none  not read  top_pin_access.rst
R3   arf_bank     5_2_route     not read not read not read  0         2     not read  top_pin_access.rst
R4   arf_bank     6_final       +28.4    0        +8.1      0         0     50.3      bank_routed.rst (S4, S5)
R5   geoduck_arf  5_2_route     +14.4    0        +10.7     0         37    not read  top_routing.rst
R6   geoduck_arf  6_final       +35.6    0        -3.3      0         0     65.4      top_routing.rst (S6)
R7   geoduck_arf  6_final       +36.6    0        -0.4      0         0     65.4      top_routing.rst (S8)
I1   geoduck_arf  2_floorplan   not run  not run  not run   not run   none  not read  top_ir_grid.rst
I2   geoduck_arf  2_floorplan   not run  not run  not run   not run   none  not read  top_ir_grid.rst
I3   geoduck_arf  2_floorplan   not run  not run  not run   not run   none  not read  top_ir_grid.rst
I4   geoduck_arf  2_floorplan   not run  not run  not run   not run   none  not read  top_ir_grid.rst
R8   arf_bank     6_final       +34.9    0        +2.8      0         0     50.3      second_pass.rst (S9)
R9   geoduck_arf  6_final       -30.7    -109.6   -21.4     0         0     65.4      second_pass.rst (S10)
R10  arf_bank     5_2_route     stopped  stopped  stopped   0         285   stopped   second_pass.rst
R11  geoduck_arf  5_2_route     +15.8    0        +9.6      0         260   not read  second_pass.rst
R12  arf_bank     6_final       +20.3    0        +1.9      0         0     50.3      third_pass.rst (S11, S12)
R13  geoduck_arf  5_2_route     stopped  stopped  stopped   0         20178 stopped   third_pass.rst
R14  arf_bank     6_final       +20.3    0        +1.9      0         0     50.3      third_pass.rst (S13)
R15  geoduck_arf  5_2_route     +10.2    0        +12.0     0         53    stopped   third_pass.rst
R16  geoduck_arf  6_final       +19.3    0        -5.4      0         0     65.4      third_pass.rst (S14)
E1   geoduck_arf  5_4_eco       +17.3    0        +9.8      0         0     not read  fourth_pass.rst
R17  arf_bank     6_final       +45.8    0        +6.7      0         0     not read  fourth_pass.rst
R18  geoduck_arf  6_final       not read not read not read  0         0     not read  fourth_pass.rst
R19  arf_bank     6_final       +32.4    0        +8.3      0         0     50.4      fourth_pass.rst (S15, S16)
R20  geoduck_arf  5_2_route     stopped  stopped  stopped   0         n/a   stopped   fourth_pass.rst
R21  geoduck_arf  6_final       -34.0    -120.3   +0.6      0         2     65.5      fourth_pass.rst (S17)
E2   geoduck_arf  5_4_eco       -15.2    not read -1.1      not run   none  not read  fifth_pass.rst
C6   geoduck_arf  4_1_cts       +16.2    0        +9.9      not run   none  not read  fifth_pass.rst
R22  arf_bank     6_final       +19.5    0        +7.7      0         0     52.1      fifth_pass.rst (S19)
R23  geoduck_arf  6_final       -2.4     -2.4     +6.7      0         0     64.8      fifth_pass.rst (S20)
C7   geoduck_arf  4_1_cts       +15.0    0        +11.1     not run   none  not read  sixth_pass.rst
R24  arf_bank     6_final       +20.5    0        +7.3      0         0     52.1      sixth_pass.rst (S21)
R25  geoduck_arf  6_final       -3.9     -4.7     +6.8      0         0     64.8      sixth_pass.rst (S22)
E3   geoduck_arf  5_4_eco       +18.6    not read +3.1      not run   none  not read  seventh_pass.rst
R26  arf_bank     6_final       +20.5    0        +7.3      0         0     52.1      seventh_pass.rst (S23)
R27  geoduck_arf  6_final       +17.1    0        +6.0      0         0     64.8      seventh_pass.rst (S24)
C8   arf_bank     4_1_cts       +25.7    0        +10.9     not run   none  not read  hold_recovery.rst
C9   geoduck_arf  4_1_cts       +13.5    0        +11.3     not run   none  not read  hold_recovery.rst
C10  arf_bank     4_1_cts       +25.7    0        +11.0     not run   none  not read  hold_recovery.rst
C11  geoduck_arf  4_1_cts       +13.3    0        +11.4     not run   none  not read  hold_recovery.rst
C12  arf_bank     4_1_cts       +53.7    0        +11.1     not run   none  not read  hold_recovery.rst
E4   geoduck_arf  5_4_eco       +5.9     not read -8.7      not run   none  stopped   hold_recovery.rst
R28  arf_bank     6_final       +53.0    0        +6.8      0         0     50.5      hold_recovery.rst (S25)
R29  geoduck_arf  6_final       +7.5     0        +1.0      0         0     64.7      hold_recovery.rst (S26)
C13  geoduck_arf  4_1_cts       +19.9    0        +11.2     not run   none  not read  hold_recovery.rst
R30  arf_bank     6_final       +53.0    0        +6.8      0         0     50.5      hold_recovery.rst (S27)
R31  geoduck_arf  6_final       +15.6    0        +5.4      0         0     64.7      hold_recovery.rst (S28)
P6   arf_bank     3_place       +112.8   0        -9.0      0         none  50.3      outline_recovery.rst
P7   arf_bank     3_place       +155.2   0        -4.6      0         none  50.3      outline_recovery.rst
P8   geoduck_arf  3_place       +51.4    0        +22.1     not run   none  63.7      outline_recovery.rst
P9   geoduck_arf  3_place       +42.2    0        +22.7     not run   none  64.4      outline_recovery.rst
E5   geoduck_arf  5_4_eco       +22.3    not read -3.5      not run   none  not read  outline_recovery.rst
R32  arf_bank     6_final       +21.5    0        +10.9     0         0     52.1      outline_recovery.rst (S29)
R33  geoduck_arf  4_1_cts       stopped  not read not read  not run   none  not read  outline_recovery.rst
R34  geoduck_arf  5_2_route     +13.6    0        +11.0     0         none  not read  outline_recovery.rst
R35  arf_bank     6_final       +21.5    0        +10.9     0         0     52.1      outline_recovery.rst (S30)
R36  geoduck_arf  6_final       +10.0    0        +3.8      0         0     64.9      outline_recovery.rst (S31)
R37  arf_bank     6_final       +21.5    0        +10.9     0         0     52.1      gate_rules.rst (S32)
R38  geoduck_arf  6_final       +10.0    0        +3.8      0         0     64.9      gate_rules.rst (S33)
R39  arf_bank     6_final       +21.5    0        +10.9     0         0     52.1      port_benches.rst (S34)
R40  geoduck_arf  6_final       +10.0    0        +3.8      0         0     64.9      port_benches.rst (S35)
C14  arf_bank     4_1_cts       +27.4    0        +11.1     not run   none  not read  port_gate_clock.rst
C15  arf_bank     4_1_cts       +53.7    0        +11.1     not run   none  not read  port_gate_clock.rst
C16  arf_bank     4_1_cts       +52.3    0        +11.2     not run   none  not read  port_gate_clock.rst
C17  arf_bank     4_1_cts       +36.3    0        +10.7     not run   none  not read  port_gate_clock.rst
R41  arf_bank     6_final       +24.9    0        +10.4     0         0     52.1      port_gate_clock.rst (S36)
R42  geoduck_arf  5_4_eco       +10.2    0        -1.2      not read  none  not read  port_gate_clock.rst, failed
C18  arf_bank     4_1_cts       +95.5    0        +11.2     not run   none  not read  port_gate_clock.rst
R43  arf_bank     6_final       +86.2    0        +10.2     0         0     not read  port_gate_clock.rst (S38)
C19  geoduck_arf  4_1_cts       +11.4    0        +11.9     not run   none  not read  port_gate_clock.rst
R44  arf_bank     6_final       +86.2    0        +10.2     0         0     52.1      cadence_clear.rst (S39)
R45  geoduck_arf  6_final       +11.3    0        +5.7      0         0     65.0      cadence_clear.rst (S40)
R46  arf_bank     6_final       +88.1    0        +8.4      0         0     52.1      stall_slew_bench.rst (S41)
R47  arf_bank     6_final       +88.1    0        +8.4      0         0     52.1      stall_slew_bench.rst (S42)
R48  geoduck_arf  6_final       +19.2    0        +6.6      0         0     65.0      stall_slew_bench.rst (S43)
==== ============ ============= ======== ======== ========= ========= ===== ========= ===========================

P1 used the first bank adder, which the mapper folded into a ripple of
majority gates, and the plan's 149 x 79 um bank. P2 has the parallel-prefix
adder kept through synthesis and the bank cut to 149.04 x 75.06 um. P3 and
P4 are the top on the P2 bank's views, before and after the setup repair
that follows detailed placement. P5 is the top after the bounds compares
were moved off the port inputs. T1 is a trial of ORFS's stock clock tree step
on the P2 bank, which stopped in hold repair. R10, R11, R13 and R15 were
stopped or still routing: their DRC
column gives the markers of their last routing iteration reported, R11's
timing is that of its clock step, and R15's that of its global route. R12
and R14 are the bank built from an empty build folder by ``make signoff``,
R14 from its clock step again after a change to the clock library, with a
netlist identical to R12's. R16's finish stage ran on its routed database
without the ECO round, which stopped with DRT-1231. E1 is the new ECO round
on a copy of R16's routed database, and R17 and R18 are trials of the clock
changes of the fourth pass from the clock step of R14 and R16. Their
timing is the ECO check's, on extracted parasitics with the flow's
constraints at SS and FF; R18 had no ECO round and its timing was not read.
R19 and R21 are the bank and the top of ``make signoff``, R19 from an empty
build folder and R21 from synthesis again after a change of the top's
clock pins; R20, the top of the first attempt, was stopped in routing.
R21's DRC column gives the router's two markers at the ``clk`` pin, which
sign-off's checks did not report. E2 is the check and repair steps of the
fifth pass's ECO round on a copy of R21's routed database, not routed; its
timing is the check's before repair. C6 is a trial of the clock balance at
the clock step on R21's placement. R22 is the bank on its new outline, built
by ``make bank``, and R23 the top built from synthesis on R22's views by
``make top``; their sign-off runs are steps of ``make signoff``. C7 is a
trial of the sixth pass's clock step on R23's placement. R24 and R25 are
the bank and the top of ``make signoff`` at ``72cad73`` from an empty build
folder; R25's third ECO round stopped with an error, and R25 was finished
by hand from its second round's output, with its timing from S22. E3 is
the seventh pass's ECO round on a copy of R25's routed database, stopped
in its first routing; its timing is the first check's. R26 and R27 are the
bank and the top of ``make signoff`` at ``1f2defd`` from an empty build
folder, with every step of the flow and of the sign-off run by ``make``.
C8 to C13 are clock step trials of release 1.1, and E4 a replay of R27's
first ECO round. R28 and R29 are the release 1.1 build, whose top was
rebuilt in the same clone from its clock step and from its ECO stage. R30
and R31 are the bank and the top of ``make signoff`` at ``b2afbe3`` from a
fresh clone with an empty build folder, uninterrupted. P6 and P7 are the
two bank core options of release 1.2, placed from R30's netlist; their
overflow is that of their trial global route, and their hold is before the
clock tree. P8 and P9 are the tops on P6's and P7's placed views. E5
repeats R31's first ECO round with the repair limited to the nets that miss;
its timing is the round's check before repair. R32 and R33 are the bank and
the top of ``make signoff`` at ``9494f72`` from a fresh clone; R33 stopped in
its clock step. R34 continued R33 in the same clone with the corrected chain
trace, 7 threads, and was stopped in detailed routing to leave the machine to
the next run; its timing is that of its clock step. R35 and R36 are the
bank and the top of ``make signoff`` at ``b40b702`` from a fresh clone with
an empty build folder, uninterrupted: the release 1.2 build. R37 and R38 are
those of ``make signoff`` at ``cd3f466``, the release 1.3 build, with the
same RTL, constraints and flow; their final DEFs equal R35's and R36's. R39
and R40 are those of ``make signoff`` at ``b520035``, the release 1.4 build,
again with the same RTL, constraints and flow and the same final DEFs.
C14 to C17 are clock steps of the bank, from an empty build folder (C14
release 1.4's flow, C15 release 1.1's, C16 and C17 the trials of release
1.5). Their setup is that of the flow's constraints. R41 and R42 are the
bank and the top of ``make signoff`` at ``72bf890`` from a fresh clone with
an empty build folder. R42's first ECO repair stopped with an error, and its
figures are those of the ECO check before it. Its ECO and finish stages were
started again at ``a56dd4b``, which corrects the error, and were lost with
the machine before they finished. C18 and R43 are the bank of ``0e3760d``
built from C16's placement in the working build, to sign-off, and C19 the
top's clock step on R43's views. R44 and R45 are ``make signoff`` at ``111168a``
from a fresh clone with an empty build folder, the release 1.5 build.

2 Records
=========

The runs that decided something have a record of their own.

================================ ===============================================
Record                           Subject
================================ ===============================================
``placement.rst``                trial placement of both levels, bank size, RTL
                                 long paths, flow traps
``bounds_compare.rst``           the bounds compares moved off the port inputs
``bank_cts_trial.rst``           the stock clock tree step on the bank, and what
                                 the project's clock step must do instead
``bank_clock_tree.rst``          the project's clock step on the bank, runs C1
                                 to C4
``bank_routed.rst``              the bank's routing and sign-off runs R1 to R4,
                                 S1 to S5
``top_pin_access.rst``           the mirrored banks' pin access, and the bank's
                                 ports moved to M3 alone
``top_routing.rst``              the top's detailed routing R5 and R6, and its
                                 sign-off runs S6 to S8
``top_ir_grid.rst``              the top's static drop in S8, and the grid
                                 trials I1 to I4 that set its straps
``second_pass.rst``              the second rebuild of both levels, runs R8 to
                                 R11 and sign-off runs S9 and S10
``third_pass.rst``               the rebuild from an empty build folder, runs
                                 R12 to R16 and sign-off runs S11 to S14
``fourth_pass.rst``              the ECO round's retry around pins without
                                 access, the clock trees built to the slew
                                 limit, and the rebuild from an empty build
                                 folder, runs E1, R17 to R21, S15 to S18
``fifth_pass.rst``               the outlines at the locked goals, the port
                                 budgets in the flow after the clock step,
                                 two ECO rounds, the banks' clock balance, and
                                 runs E2, C6, R22, R23, S19 and S20
``sixth_pass.rst``               the top's delay chains trimmed at the clock
                                 step, a third ECO round, the flow's input
                                 hold margin, and the run from an empty build
                                 folder: runs C7, R24, R25, S21 and S22
``seventh_pass.rst``             the writeback request inputs out of the
                                 flow's input hold margin, ECO rounds without
                                 their second slew repair, and the run from
                                 an empty build folder that signed off both
                                 levels: runs E3, R26, R27, S23 and S24
``flat_timing.rst``              the worst paths of flat timing per mode and
                                 corner on R26 and R27
``hold_recovery.rst``            release 1.1: release 1.0's hold buffers by
                                 class, the bank input budget, scan chains by
                                 clock branch, the ECO repair's estimate of
                                 new nets, shift mode in the own checks, the
                                 row output clock slew, runs C8 to C13, E4,
                                 R28 to R31 and S25 to S28
``outline_recovery.rst``         release 1.2: the two bank core options at
                                 placement, the ECO repair of nets that pass,
                                 the bank input budget at the clock step and
                                 routed, the scan chain trace at the clock
                                 step, runs P6 to P9, E5 and R32 to R36
``gate_rules.rst``               release 1.3: the bank clock gate rules in the
                                 top-level testbench, the control mutants
                                 before and after, the trace of the bank's
                                 setup loss, runs R37, R38, S32 and S33
``port_benches.rst``             release 1.4: the sign-off benches at the ports
                                 alone, the gate rules as an own check, the
                                 survivors traced at every top output, runs
                                 R39, R40, S34 and S35
``port_gate_clock.rst``          the control port gate's clock traced, the
                                 gate hung at the bank's mean, the enable stems
                                 kept from hold repair, the repair's view of
                                 the stems, runs C14 to C19, R41 to R43, S36
                                 and S38
``cadence_clear.rst``            release 1.5: the writeback cadence beside busy
                                 ports, the ports closed through a clear, the
                                 CI gate in shift mode, runs R44, R45, S39 and
                                 S40
``stall_slew_bench.rst``         release 1.6: the clear stall within 128
                                 cycles, the bank clock slew, the failing
                                 netlist bench run traced to the testbench,
                                 runs R46 to R48, S41 to S43
================================ ===============================================

The pictures ``arf_bank.placed.png`` and ``geoduck_arf.placed.png`` show the
placed levels of P2 and P5 (``make images``), and ``arf_bank.routed.png``
and ``geoduck_arf.routed.png`` the routed bank of R47 and the routed top
of R48 (``flow/lib/image.tcl``, the script of ``make images-final``, run on
their final databases). The sign-off runs' figures
that the record check compares with are in ``signoff.csv``, written by
``signoff run --record``.
