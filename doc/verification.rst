==============================
Geoduck-ARF Verification Notes
==============================

1 Testbench
===========

The top-level testbench ``geoduck_arf_tb`` drives only the ports of
``geoduck_arf`` and checks every output against the reference model
``arf_ref_pkg``. Nothing inside the design is read by it. Both were written
from the Geoduck-ARF Interface Specification. Where the specification leaves an outcome free (section 5, and
the window of accumulates around a core reset in section 7.2), the scoreboard
accepts every allowed outcome and nothing else. The banks are tested where
they stand.

The test tasks run in a class, and Verilator 5.046 does not re-evaluate the
design's continuous assignments on a write made from a class method until a
clock edge that they depend on. Every input therefore reaches the design
through a copy that a module process makes 50 ps after each falling clock
edge. Without it, an APB access started one ``pclk`` cycle later in the RTL
simulation than in the netlist simulation and in the design.

The runs are listed in the following table. A run may hold several tests,
separated by commas, which run one after the other in one simulation.
Together the runs take about 5 s of simulation time.

============================ ================================================================
Run                          Stimulus
============================ ================================================================
``+test=workload``           both ports on different banks every cycle, back-to-back strided
                             writebacks on the other banks, then 1,200 idle cycles
``+test=chains,same_bank``   back-to-back adds to one index on every lane, both regions; then
                             both ports on one bank, and on one index in the same cycle
``+test=acc_vs_wb``          accumulates against writeback reads of one index (O4, O5, R4, R5)
``+test=clear``              clears in mid-traffic, bounds and CLEAR writes during a walk,
                             empty and integer CLEARs back to back with the core clock
                             slower than ``pclk``
``+test=bounds,convert``     out-of-bounds accumulates and rows, STATUS, ``pslverr``; then
                             FP32 in every rounding mode and several scales, INT32 saturation
                             beyond the 33-bit range
``+test=backpressure``       a full staging queue, random ``wbrow_ready``, held row outputs
``+test=reset_core``         core reset in mid-traffic at minimum length, from random starts,
                             an access in the first cycle after it; then INT_BOUNDS reads cut
                             by a core reset 2 to 14 cycles into their access phase, each
                             followed by a writeback of an index that only the reset bounds
                             hold
``+test=reset_apb``          APB reset in each cycle of an APB-to-core transfer, and with a
                             held access and a slow core clock
``+test=reset_both``         both resets together, released in either order, and a core
                             reset in each cycle of a transfer
``+test=random +seed=1``     random mixed traffic with random back-pressure
``+test=wb_cadence``         both ports on other rows of the bank being read in every cycle,
                             back-to-back requests of counts 1 to 4; rows counted over 1,000
                             steady cycles for each count, at most one from 1,000 divided by the cadence
``+test=clear_reset``        the longest stall of ``acc0_ready`` through a clear of the wide
                             region with port 0 offering in every cycle, at most 128 cycles,
                             and its one accept in the walk's last four cycles; with both
                             ports offering to one bank, at most 129; an accumulate accepted
                             after ``pready`` of a CLEAR write, then a core reset 40 cycles
                             later; one accepted in the last rows of the walk behind port 1
                             and a writeback on its bank, then a core reset 9 cycles later;
                             each index must read its value back. A CLEAR that clears nothing
                             may stall the port for one cycle
============================ ================================================================

The sign-off command takes at most 12 runs, so two pairs of tests share a
run. At a core reset during a clear, the reference model leaves unknown only
the accumulates that section 7.2 of the Geoduck-ARF Interface Specification
lets a reset lose, and the clear's own region.

The workload run prints the following figures.

=================================== ======= ===========
Figure                              Value   Bound
=================================== ======= ===========
``accumulates_per_kcycle``          2000    at least 2000
``chain_adds_per_kcycle``           1000    at least 1000
``writeback_rows_per_kcycle``       500     at least 500
``writeback_port_latency_cycles``   11      information
=================================== ======= ===========

The row figure is the smallest count over nine 1,000-cycle windows at
different phases.

2 Bank Clock Gate Rules
=======================

The bank clock gate rule of the Geoduck-ARF Specification, section 9, is
checked by the project's own simulation, ``make check-gate-rules``. The
sign-off testbench cannot check it, because it observes the design at the
top's ports only, and the gates change no port. The check builds the
top-level testbench unchanged and binds three modules into it:

- a probe in every ``arf_bank``, which records ``op_valid`` and ``rst_n`` at
  the bank's ports,
- a probe in every register file (``fakeregfile_128x64`` and
  ``fakeregfile_32x46``), which records its read and write pins,
- the monitor ``arf_bank_monitor`` in the testbench, which judges each clock
  edge from that record.

The probes sample half a cycle before each rising edge and find their bank
and lane in their own instance path (``u_bankN`` and ``g_lane[L]``). The bank
is a hardened partition and the register files are macros, so their module
and port names are the same in the RTL and in every netlist, and the same
binds serve both. The bank is in reset at each edge after one at which its
``rst_n`` port was low, through its port reset register. The rules start at
the bank's first reset edge, since the pipeline holds random state until
then. The probes and the monitor are in ``tests/gate_rules``, and no file of
the sign-off bench or the design names them.

The checks are given in the following table.

=============================== ================================ ==============================================
Check                           Gate                             Fails on
=============================== ================================ ==============================================
read row moves only for an      control port                     a read row change at an edge where the bank's
operation                                                        ``op_valid`` was 0 and the bank was not in
                                                                 reset
write row moves only with a     control write stage              a write row change after which no write enable
write                                                            of the bank is 1
write data changes only with    lane result                      a change of a lane's write data after which
the lane's write                                                 neither of the lane's write enables is 1
row pins agree                  control port and write stage     a lane whose rows differ from lane 0's
one region written              control write stage              both write enables of a lane at once
reset                           every gate, in reset             after three reset edges in a row, a write row
                                                                 other than the read row of two edges before,
                                                                 or a read or write enable of 1
=============================== ================================ ==============================================

Each of the twelve runs of the top-level testbench is run from a random
start state (Verilator, ``+verilator+rand+reset+2``, seed 1). A run passes
only when it exits with status 0, the testbench prints ``BENCH PASS``, and
the monitor's last line reports four banks and 64 register files, each
found once and checked both in and out of reset. Anything else fails it,
including a time-out (300 s a run on the RTL, 3,600 s on the netlists).

``make check-gate-rules`` runs on the RTL in CI. In ``make signoff``,
``check-gate-rules-netlist`` runs on the top's final netlist with the bank's
final netlist under it, with the kit's cell models and 10 ps on every flop
and latch output, as in section 6. ``make check-gate-rules-bad`` applies a
patch in ``tests/cases/gate_rules_bad`` that holds the port gate enable of
every bank's control block at 1, and passes only if the check fails on a
read row that moves with no operation. Its first failing line reads
``test=workload: GATE RULES FAIL bank 0: read row moved from 127 to 0 with
no operation at the port (clk edge 259, 259.500 ns)``.

The lane port, operand and copy gates and the return gate drive no register
file pin, and this check does not reach them. The bank testbench checks
``ret_valid`` and ``ret_data`` at the bank's own ports. The check counts
toward no sign-off figure, and no mutant is counted as caught by it.

3 Bank Testbench
================

A second testbench, ``arf_bank_tb``, drives one bank partition directly from
the Geoduck-ARF Interface Specification, section 9. It keeps its own array
model of both regions, checks ``ret_valid`` and ``ret_data`` in every cycle,
and resets the bank 40 times with operations presented around each reset, to
check which are completed and which are dropped. It runs as an extra bench of
the bank's sign-off configuration (``+test=random +seed=1``,
``+test=random +seed=2``, ``+test=reset +seed=3``), and counts toward the
bank's coverage and mutants. At a release only the design's own bench counts,
which for the bank is the top-level testbench.

4 Mutants and Coverage
======================

The sign-off mutation check of the top catches 28 of 30 mutants drawn over
all modules and 19 of 20 in control logic, against bars of 26 and 14. The
coverage check passes on the RTL with all runs together, at 100% of lines and
branches in the bank, and both checks run in CI. The figures come from
sign-off runs S42 (bank) and S43 (top) of the build of commit ``3949e8e``,
and the survivors' traces from release 1.4's runs on R39 and R40.

The bank's own draw catches 29 of 30 and 16 of 20 with both testbenches.
With the top-level testbench alone, which is what counts at a release, it
catches 29 of 30 and 13 of 20, one short of the control bar of 14. In
release 1.3 the top-level testbench caught 19 of 20 by reading the register
files' pins from inside the design. That reading broke the sign-off bench
rule and was taken out, and the figure returned to release 1.2's.

Every survivor was run against the unmutated design on 44 runs of the
top-level testbench (the twelve runs of sign-off, the four reset and random
runs from random start states with seeds 2 to 6, and all twelve from a
random start with seed 7), with every top output traced in every cycle. No
top output differed for any bank survivor. The survivors of the bank's draw
are given in the following table, with the reason that no test at the top's
ports reaches them.

=== ================================================ ===================================================
#   Mutant                                           What it changes
=== ================================================ ===================================================
91  reset term of the write-stage gate enable        the write stage's row and region registers keep
    stuck at 0                                       stale values through reset; they are used only
                                                     with the write-stage valid bits, which reset clears
97  the control block's reset term inverted in the   every gate of the bank opens in every cycle out of
    gate enables and load enables                    reset and none in reset; the extra loads are used
                                                     only with a valid, and the bank's ``ret_data``
                                                     changes while ``ret_valid`` is 0
99  reset term of the read-stage gate enable         the read stage's selects and rows load in idle
    inverted                                         cycles and not in reset; they are used only after a
                                                     valid, when the gate opens in both designs
104 ``valid_b0`` not reset                           the top sends no operation while a bank is in
                                                     reset, so ``valid_b0`` is 0 in both designs
105 reset term of the write-stage gate enable        as 91, with the gate open in every cycle
    stuck at 1
106 ``op_valid`` term of the port gate enable        the port registers load in every cycle; they are
    stuck at 1                                       used only with ``valid_b0``
109 the control block's reset term stuck at 1        as 97, with every gate open in every cycle
3   a lane port gate's test enable stuck at 1        the lane's addend register loads in every cycle;
    (all modules)                                    it is read only at the edge at which both designs
                                                     load it
=== ================================================ ===================================================

Mutants 97 and 109 break the rule that a bank's ``ret_data`` holds its value
between reads, which the bank testbench checks at the bank's own ports. The
top uses ``ret_data`` only with ``ret_valid``, so its ports never show it. The
bank testbench also catches 104, which presents operations during reset.
With the mutated bank of sign-off's draw in place of the RTL bank, ``make
check-gate-rules`` (section 2) fails all twelve runs for each of 91, 97, 99,
105, 106 and 109, and passes with 104 and 3. That counts toward no sign-off
figure. The sign-off command's analysis for setting a survivor aside ran to
its end on each of the eight, in at most 1.2 s, with the line ``Output 0 of
miter "spread" was asserted`` in each log, and set none aside. Its output
shows no failure or time-out, so each stays a survivor.

Three mutants of the top's draw survive. None changes an output in a way
that the interface specification defines, so no test at the ports can catch
them. They are listed in the following table with the reason.

=== ========================================== =====================================================
#   Mutant                                     Why no port-level test can see it
=== ========================================== =====================================================
8   a bank lane's operand clock-gate enable    The operand register then loads every cycle. The sum
    stuck at 1                                 it feeds is stored only when the next stage's lane
                                               write bit is set, and that bit implies the operand
                                               was loaded in both designs at the same edge.
17  the reset term of the ``wbrow_data``       ``wbrow_data`` then keeps its old value during a core
    clock-gate enable stuck at 0               reset instead of loading stale staging data. It
                                               differs only while ``wbrow_valid`` is 0, where the
                                               specification leaves it undefined.
96  a bank's write-stage gate enable stuck     as the bank's 105, in one bank
    at 1
=== ========================================== =====================================================

5 Writeback Latency
===================

``make check-latency`` simulates the top alone, sends one writeback request
at a time with no other traffic and counts the edges from the request
handshake to the first write into a staging buffer. It covers each bank as
the first index, counts 1 and 64, and both modes, and every case measured 8
against the limit of 8, with rows of a 64-row request written exactly 2
cycles apart. ``make check-latency-bad`` runs it with a limit of 7 and passes
only if it fails. Integer requests of 64 rows at stride 4 run past index 127,
so half of those rows are out of bounds and written as zeros, which leaves
the first row and its latency unchanged.

6 Four-State Reset Simulation
=============================

``make check-xprop`` starts the top in Icarus with every register unknown,
applies both resets and checks that no ready, valid, last, ``pready``,
``pslverr`` or scan output is unknown from the end of each reset's minimum
length, that every APB register reads its reset value, and that one
accumulate and one row come out known. ``make check-xprop-bad`` applies a
patch that removes one skid-buffer reset and passes only if the check fails
on ``acc0_ready``.

Its first run released ``rst_n`` after 8 cycles, while ``presetn`` was still
low. The core then left reset while the APB block's request, and so the
core's copy of the command, was still unknown, and the CONFIG and bounds
registers loaded unknown data. In silicon a request flop that powers up at 1
would perform a write that no master made. The Geoduck-ARF Interface
Specification, section 7.4, now requires ``rst_n`` at power-up to stay low
until ``presetn`` has been low for 6 ``pclk`` cycles, and the check applies
that sequence. It passes with it, and fails with a core reset shorter than
about 40 cycles at power-up.

The monitor names each output at the first cycle it is unknown and lets the
run go on, so that one unknown output does not hide another. The run fails
at its end if any output was named.

``make check-xprop-netlist`` runs the same testbench in functional mode on
the final netlists of both levels (``XPROP_TOP_NETLIST`` and
``XPROP_BANK_NETLIST`` select others). The cells are the kit's Verilog
models with their function as written, the timing removed and a copy for
each threshold voltage, and the macros are the behavioral models. The kit's
clock gate is a latch that is open while ``CLK`` is low, on ``ENA`` or
``SE``, followed by an AND with ``CLK``, as in the model of the RTL run.
Without delays the clock tree adds only delta cycles, and a flop on a late
branch captures what a flop on an early branch launched at the same edge,
so every flop output is delayed by 10 ps. ``make check-xprop-netlist-bad``
copies the gates from the core reset to the D input of ``u_skid0.valid1`` in
a copy of the top netlist, ties the reset input of the copy inactive and
passes only if the check fails on ``acc0_ready``. Synthesis shares that
reset term with ``ready_q``, which keeps its reset.

The first netlist run was made on the routed bank and on the top after its
clock tree, because the top's final netlist did not exist yet. Every ready,
valid, last, ``pready`` and ``pslverr`` output was known in its window, the
registers read their reset values and the row was correct, so no output was
found that the gates leave unknown where the RTL resolves it. That run
failed on seven scan outputs. Each of them was the end of a chain whose
last register has no reset, and the RTL ties ``scan_out`` to 0 because the
chains are stitched after synthesis, so the RTL run cannot show them. The
chain ends of that run are given in the following table.

=================== ============================================ ==============================
Output              Last register of the chain                   Known from
=================== ============================================ ==============================
``scan_out[1]``     ``u_staging_queue.last_flags[71]``           not within the run
``scan_out[2]``     ``u_apb_regs.u_core.command_addr[3]``        the first APB access
``scan_out[3]``     ``u_apb_regs.u_port.request_addr[5]``        the first APB access
``scan_out[4b+6]``  ``g_lane[7].u_lane.result_b2[25]`` of bank b  the clear of the wide region
=================== ============================================ ==============================

On the final netlists of runs R24 to R27 the check passes, scan outputs
included. The chain order follows placement, so another netlist can again
end a chain on a register without a reset, and the check then fails in the
same way. In functional operation the scan outputs carry their last
registers' data, and the interface specification gives them no value
there. A netlist run takes about 20 s and the bad case about 55 s.

7 Scan Shift
============

``make check-scan`` traces each chain of both final netlists from its
``scan_in`` to its ``scan_out``, through the banks at the top, and then
shifts a random pattern of twice the chain's length plus 32 bits through it
in Icarus with ``scan_en`` and ``test_mode`` at 1. A chain passes when the
pattern comes out after exactly the traced number of registers, with the
traced polarity (``SDFHx*`` cells have only an inverted output). The cells
are the kit's models with their timing removed, so the run checks order,
polarity and clock domain, not scan timing, which sign-off times in the
shift mode. ``make check-scan-bad`` breaks one scan input and one scan
enable in a copy of the bank netlist and passes only if both chains fail.

8 Not Run
=========

No test pattern generation or fault simulation has been run on the scan
chains, so the scan check shows that the chains shift, not what faults they
reach. The hand-off views of ``make handoff`` are checked present,
non-empty and standalone, but no view has been read back by a parent flow.
The top-level testbench does not reach mutant 104 of the bank's control draw
(section 4), and no proof was run on it. The clock gate rule of section 2 is
not checked for the lane port, operand and copy gates or the return gate,
and it is checked only as far as the register file pins show it, not at the
gates' own pins. The idle-power check propagates activity without glitches.
Sign-off runs ``+test=random`` with seed 1 alone. Seeds 1 to 30 pass on
the RTL, and seeds 2 to 30 have not been run on the netlists. The testbench
cannot see whether the core took a CLEAR written across a core reset before
the reset acted, so it gives the ready outputs the walk's rows to rise in
either case, and no directed test writes CLEAR during a core reset or reads
STATUS across one. Results
of the own checks on the final layout are given in the run record, with the
run that made them.
