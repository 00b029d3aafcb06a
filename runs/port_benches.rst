=========================================================
Sign-off Benches at the Ports, Runs R39, R40, S34 and S35
=========================================================

1 Changes
=========

The sign-off bench rule is that a bench does not reach inside ``dut``. In
release 1.3 the register file models wrote their pins into a package from
inside the design, and the top-level testbench read that package. The design
check had refused a bind to the same pins (``bench/inside``), and the
package reached the same objects by another route. The mutant figures of the
top-level testbench that rested on it (bank control 19 of 20, top control 20
of 20) therefore do not count, and release 1.3's release-run pass is
withdrawn. Its normal verdicts stand as run.

Release 1.4 is test work on release 1.2's design. The RTL, the constraints,
the flow, its settings and thread counts and the locked limits are
unchanged. The changes are listed in the following table.

=================================== ==============================================
Change                              Files
=================================== ==============================================
register file models back to plain  ``models/fakeregfile_*.sv``
behavioural models
top-level testbench back to         ``tb/geoduck_arf_tb.sv``
release 1.2's, which reads nothing
inside the design
pin record and monitor out of every ``designs/*.json``, ``signoff/*.toml``,
bench list, macro model list and    ``scripts/check_idle_power.sh``
the idle-power bench
the bank clock gate rule as an own  ``scripts/check_gate_rules.sh``,
check, with probes bound to the     ``tests/gate_rules/``, ``Makefile``
banks and register files
bad case of the own check           ``tests/cases/gate_rules_bad/``
=================================== ==============================================

No design or model file hands state to a bench by any route: no file under
``rtl/`` or ``models/`` imports a package, names ``%m`` or ``$root``, or
writes a file, and no file under ``tb/`` names ``dut.`` or binds.

2 Own Check of the Gate Rules
=============================

``make check-gate-rules`` builds the top-level testbench unchanged and binds
a probe to ``arf_bank`` (``op_valid`` and ``rst_n``), a probe to each register
file module (read and write pins), and the monitor to the testbench. The
bank is a hardened partition and the register files are macros, so the same
binds find all objects in the RTL and in the final netlists. The read row
rule now reads the bank's own ``op_valid``, so the testbench's record of
accepted requests and of empty requests that release 1.3 needed is gone, and
the bank's reset comes from its own ``rst_n`` port rather than from a count
of edges after the top's reset. The checks are described in the Geoduck-ARF
Verification Notes, section 2.

The results are given in the following table. Each row is the twelve runs
of the top-level testbench from a random start state.

=================================== ============ =============================================
Design                              Result       Run
=================================== ============ =============================================
RTL                                 12 of 12     CI at ``b520035``, 39 s with 4 jobs
final netlists of R35 and R36       12 of 12     before the full run, 9 min build and 8 min
                                                 of runs with 6 jobs
final netlists of R39 and R40       12 of 12     ``make signoff``, 672 s build and 200 s
                                                 at most a run with 4 jobs
RTL with the port gate enable held  0 of 12      ``make check-gate-rules-bad``, in CI
at 1 (bad case)
=================================== ============ =============================================

The bad case's first failing line is this.

.. code-block:: text

   test=workload: GATE RULES FAIL bank 0: read row moved from 127 to 0 with no operation at the port (clk edge 259, 259.500 ns)

The bank's mutated RTL from sign-off's draw (``mutants/mutated.v`` of CI's
bank run) was also simulated in the check in place of the RTL bank, with
each survivor switched on in turn. The check is counted as catching no
sign-off mutant, and these lines are given only to show what it sees.

.. code-block:: text

   mutant 91: 12 of 12 runs fail; first: +test=workload: GATE RULES FAIL bank 0 lane 0: in reset the wide write row is 18, not 0, the read row two edges before (clk edge 5, 5.500 ns)
   mutant 97: 12 of 12 runs fail; first: +test=workload: GATE RULES FAIL bank 0 lane 0: in reset the wide write row is 18, not 120, the read row two edges before (clk edge 5, 5.500 ns)
   mutant 99: 12 of 12 runs fail; first: +test=workload: GATE RULES FAIL bank 0 lane 0: in reset the wide write row is 18, not 0, the read row two edges before (clk edge 5, 5.500 ns)
   mutant 104: 0 of 12 runs fail
   mutant 105: 12 of 12 runs fail; first: +test=workload: GATE RULES FAIL bank 2: write row moved from 31 to 0 with no write (clk edge 783, 783.500 ns)
   mutant 106: 12 of 12 runs fail; first: +test=workload: GATE RULES FAIL bank 0: read row moved from 127 to 0 with no operation at the port (clk edge 259, 259.500 ns)
   mutant 109: 12 of 12 runs fail; first: +test=workload: GATE RULES FAIL bank 0: read row moved from 127 to 0 with no operation at the port (clk edge 259, 259.500 ns)
   mutant 3: 0 of 12 runs fail

3 Mutants
=========

The figures before and after are given in the following table. Release 1.2
is S30 and S31 with their release runs, release 1.3 is S32 and S33 with
theirs, and release 1.4 is S34 and S35 with theirs.

============================================== ============ ================== ============
Draw                                           Release 1.2  Release 1.3        Release 1.4
                                                            (through the pins)
============================================== ============ ================== ============
bank, control, top-level testbench alone       13 of 20     19 of 20           13 of 20
bank, control, both testbenches                16 of 20     20 of 20           16 of 20
bank, all modules, top-level testbench alone   29 of 30     29 of 30           29 of 30
bank, all modules, both testbenches            29 of 30     29 of 30           29 of 30
top, control                                   19 of 20     20 of 20           19 of 20
top, all modules                               28 of 30     28 of 30           28 of 30
============================================== ============ ================== ============

The survivors of the bank's draw by the top-level testbench alone, with
their lines of ``mutants/mutants.csv`` in the bank's release run on R39, are
these.

.. code-block:: text

   3,all,survived,,rtl/arf_clock_gate.sv:12: g_lane[0].u_lane.u_copy_gate.test_enable stuck at 1 at pin SE of g_lane[1].u_lane.u_port_gate.u_icg
   91,control,survived,,"rtl/arf_bank_ctrl.sv:186: u_ctrl.reset stuck at 0 in '(|write_b1) | reset', in the logic of u_ctrl.u_write_stage_gate.enable"
   97,control,survived,,"rtl/arf_bank_ctrl.sv:70: u_ctrl.rst_n inverted in '!rst_n', in the logic of u_ctrl.reset"
   99,control,survived,,"rtl/arf_bank_ctrl.sv:155: u_ctrl.reset inverted in 'valid_b0 | reset', in the logic of u_ctrl.u_read_stage_gate.enable"
   104,control,survived,,"rtl/arf_bank_ctrl.sv:78: bank_rst_n stuck at 1 in 'valid_b0 <= 1'b0;', in the logic of u_ctrl.valid_b0"
   105,control,survived,,"rtl/arf_bank_ctrl.sv:186: u_ctrl.reset stuck at 1 in '(|write_b1) | reset', in the logic of u_ctrl.u_write_stage_gate.enable"
   106,control,survived,,"rtl/arf_bank_ctrl.sv:86: u_ctrl.op_valid stuck at 1 in 'op_valid | reset', in the logic of u_ctrl.u_port_gate.enable"
   109,control,survived,,"rtl/arf_bank_ctrl.sv:70: u_ctrl.rst_n stuck at 0 in '!rst_n', in the logic of u_ctrl.reset"

A test through the top's ports was tried first for each. Every survivor of
both draws was simulated against the unmutated design on 44 runs of the
top-level testbench: the twelve runs of sign-off, the ``reset_core``,
``reset_apb``, ``reset_both`` and ``random`` runs from random start states
with seeds 2 to 6, and all twelve runs from a random start with seed 7. Every
top output was traced in every cycle, in both clock domains, and each bank's
``ret_valid`` and ``ret_data`` beside them. Every run passed in both designs.
No top output differed for any of the bank's survivors. The bank's
``ret_valid`` never differed, and its ``ret_data`` differed only while
``ret_valid`` was 0 (97 and 109 in 32 of 32 compared runs, 99 in 23, 106 in
20, 104 in 8, at power-up from a random start), which the top masks. What
each survivor changes is given in the Geoduck-ARF Verification Notes,
section 4, and none is reached by a test at the top's ports. No test was
added, since none caught a mutant.

Each survivor's fate is therefore a survivor with its reason. None was set
aside by sign-off. Its analysis for setting a survivor aside (``proofs/spreadN.log``)
ran to its end on each, and no ``tool:`` reason applies:

.. code-block:: text

   3: Output 0 of miter "spread" was asserted in frame 7.  Time =     0.06 sec
   91: Output 0 of miter "spread" was asserted in frame 3.  Time =     0.01 sec
   97: Output 0 of miter "spread" was asserted in frame 1.  Time =     0.28 sec
   99: Output 0 of miter "spread" was asserted in frame 7.  Time =     1.07 sec
   104: Output 0 of miter "spread" was asserted in frame 1.  Time =     0.01 sec
   105: Output 0 of miter "spread" was asserted in frame 3.  Time =     0.01 sec
   106: Output 0 of miter "spread" was asserted in frame 2.  Time =     0.03 sec
   109: Output 0 of miter "spread" was asserted in frame 3.  Time =     1.14 sec

The bank's release bar for control mutants is missed, 13 of 20 against 14,
and its release run fails on that item alone:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 188 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   SIGNOFF FAIL arf_bank (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The miss is not a row of ``signoff/pending``. The normal run's mutant check
passes (16 of 20 with both testbenches), and a pending row under which
nothing fails must be removed (``signoff help overview``, open items), so a
row could name the release item only by failing the normal run. The README's
open list carries it.

The top's survivors 8, 17 and 96 were traced in the same way. Only 17 changes
a top output, ``wbrow_data`` while ``wbrow_valid`` is 0 (23 of 32 compared
runs), which the Geoduck-ARF Interface Specification leaves undefined. The
unmutated design itself changes ``wbrow_data`` in reset with ``wbrow_valid``
at 0, so a hold check there would fail the design as specified.

4 Full Run
==========

One ``make signoff`` ran at commit ``b520035`` from a fresh clone with an
empty build folder, uninterrupted, from 19:28 for 11,938 s (3 h 19 min), and
ended with ``signoff: every step passed``. R39 is its bank and R40 its top,
and S34 and S35 their sign-off runs.

.. code-block:: text

   SIGNOFF PASS arf_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS geoduck_arf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The new step ``check-gate-rules-netlist`` read the final netlists of R39 and
R40 and passed all twelve runs (build 672 s, longest run 200 s with 4 jobs):

.. code-block:: text

   test=reset_both: GATE RULES PASS banks 4 register files 64 edges 62896 reset edges 1696
   check_gate_rules: netlist, 0 of 12 runs failed

The layout is release 1.2's. The final DEF of each level is byte for byte
that of R37 and R38 (and so of R35 and R36), and ``signoff run --record``
wrote the same figures into ``runs/signoff.csv``, which therefore did not
change. The figures read from this run's own checks are given in the
following table.

=================================== ================================ ==========
Figure                              R39, R40 (S34, S35)              R37, R38
=================================== ================================ ==========
setup at SS, bank and top           +21.5 and +10.0 ps               the same
hold, bank at FF, top at worst      +10.9 ps, +3.8 ps (shift, FF)    the same
flat setup at SS, flat hold at FF   +8.3 ps, +6.2 ps (shift +5.1)    the same
clock slew at SS, bank and top      57.3 and 53.1 ps                 the same
cells, bank, top and whole          15,934, 29,875, 93,611           the same
bank utilization, channel           52.14%, 9.81 um                  the same
SLVT share, bank, top, whole        26.60, 9.05, 21.00%              the same
idle over full load                 10.73%                           the same
scan chains                         24 of 24                         the same
=================================== ================================ ==========

The run took 1,346 s more than R37 and R38. The new netlist step accounts
for part of it, and the two release runs ran beside it, which R37 and R38
also had. The rest was not traced. The hold buffer and bank input reports
were not run again, since the final DEFs are equal.

The release runs ran on the same build, each with its own output folder. The
bank's fails on the control mutants alone (section 3). The top's passes its
own mutant bars (28 of 30 and 19 of 20) and fails ``levels`` alone, which
reads the bank's release report:

.. code-block:: text

   SIGNOFF FAIL arf_bank (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  levels       0 of 1 items passed, 0 s
           fail arf_bank: .../signoff_release/arf_bank/report.json says FAIL
   SIGNOFF FAIL geoduck_arf (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

``make handoff`` on the same build gave ``HANDOFF PASS: 30 views in
build/handoff`` in 305 s. ``.ci/run`` passed in 816 s at ``b520035`` from a clean clone
with an empty ``HOME`` and ``NUM_CORES=4``, beside the full run, and ended
with ``ci: 7 passed, 0 failed``. ``signoff lock`` gives ``LOCK PASS``.

5 Not Run
=========

- No proof was run on mutant 104, so it is a survivor and is not called
  equivalent.
- The lane port, operand and copy gates and the return gate are not checked
  by ``make check-gate-rules``, since no bank port or register file pin shows
  them. The gates' own enable pins are not watched.
- ``make check-gate-rules`` runs from one random start (seed 1) on each
  view. Other seeds were not run.
- The bank setup fix of ``gate_rules.rst``, section 3, is not built.
