======================
Geoduck-ARF Run Record
======================

1 Runs
======

Every implementation run is listed in the following table, newest last. All
timing is functional mode at SS (0.63 V, 100 C) with 5% OCV, the 10% memory
derate and 30 ps setup uncertainty. Until the clock tree exists, clocks are
ideal and hold is given for information only. Figures that rest on the
typical-only memory views are estimates. Overflow and DRC counts wait for
global and detailed routing, which no run has reached yet.

==== ============ ============= ======== ======== ========= ========= ===== ========= ===========================
#    Level        Stage         WNS (ps) TNS (ps) Hold (ps) Overflow  DRC   Util. (%) Record
==== ============ ============= ======== ======== ========= ========= ===== ========= ===========================
P1   arf_bank     3_place       +90.3    0        +4.5      not run   none  50.3      placement, section 3
P2   arf_bank     3_place       +162.7   0        +6.1      not run   none  47.2      placement, sections 2, 3
P3   geoduck_arf  3_place       -73.2    -307.0   +25.3     not run   none  64.3      placement, section 4
P4   geoduck_arf  3_place       +2.9     0        +25.2     not run   none  64.3      placement, section 4
P5   geoduck_arf  3_place       +42.8    0        +24.1     not run   none  64.3      bounds_compare.rst
T1   arf_bank     4_1_cts       -84.6    -22266   -346.6    not run   none  stopped   bank_cts_trial.rst
==== ============ ============= ======== ======== ========= ========= ===== ========= ===========================

P1 used the first bank adder, which the mapper folded into a ripple of
majority gates, and the plan's 149 x 79 um bank. P2 has the parallel-prefix
adder kept through synthesis and the bank cut to 149.04 x 75.06 um. P3 and
P4 are the top on the P2 bank's views, before and after the setup repair
that follows detailed placement. P5 is the top after the bounds compares
were moved off the port inputs. T1 is a trial of ORFS's stock clock tree step
on the P2 bank, which stopped in hold repair.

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
================================ ===============================================

The pictures ``arf_bank.placed.png`` and ``geoduck_arf.placed.png`` show the
placed levels of P2 and P5. They are written by ``make images``.
