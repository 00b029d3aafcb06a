=====================================================
Bank Clock Gate Rules, Runs R37, R38, S32 and S33
=====================================================

1 Changes
=========

Release 1.2 signed off at both levels, but its bank release run failed one
bar. At a release only the design's own bench counts, which for the bank is
the top-level testbench, and it caught 13 of the bank's 20 control mutants
against a bar of 14. Six of the seven survivors change only when a bank clock
gate opens, so their cost is idle power, not function at the ports.

Release 1.3 is test work. The RTL, the constraints, the flow, its settings and
thread counts and the limits are those of release 1.2 (commit ``b40b702``).
The changes are listed in the following table.

=================================== ==============================================
Change                              Files
=================================== ==============================================
when each of the bank's 36 clock    Geoduck-ARF Specification, section 9
gates opens, and what the register
file pins show of it
pin record of each register file    ``models/arf_macro_pins_pkg.sv``,
model                               ``models/fakeregfile_*.sv``
bank monitor and the matching of    ``tb/arf_bank_monitor.sv``,
empty requests                      ``tb/geoduck_arf_tb.sv``
file lists of the benches, the      ``designs/*.json``, ``signoff/*.toml``,
macro models and the idle power     ``scripts/check_idle_power.sh``
bench
=================================== ==============================================

The first monitor was bound to the bank partition and to the register file
modules from the testbench. The sign-off design check refused it:

.. code-block:: text

   fail bench/inside: 3 places where the bench reaches inside the design:
   tb/arf_bank_monitor.sv:338 bind arf_bank, tb/arf_bank_monitor.sv:351 bind
   fakeregfile_128x64, tb/arf_bank_monitor.sv:360 bind fakeregfile_32x46

The gate-level netlists of sign-off's gate simulation are flat at the bank
level and keep no clock gate instance, so a monitor on the gate cells could
not find its objects there either. The register file models therefore record
their own pins in a package, which the testbench reads. Each model finds its
bank and lane in its instance path, which the RTL, the synthesized, final and
mutated netlists all keep, and each run fails at its end unless all 64 were
found once. The checks are described in the Geoduck-ARF Verification Notes,
section 2.

The first runs of the new checks failed three of the twelve runs on the
unmutated design, each from a wrong assumption in the monitor, not from the
design. An empty add (zero mask) waited behind a 128-row clear for longer than
the 64 edges that the monitor allowed. A bounds write between a request's
acceptance and its issue left the request out of bounds at the bank. And the
top's reset release can move ``op_row`` while the bank is still in reset, so
the write row equals the read row of two edges before, not the port row at
the end of the reset. The monitor was corrected for each, and the runs passed
with no change to the design.

2 Control Mutants
=================

``signoff run --only design,bench,coverage,mutants`` on commit ``cd3f466``
gave the figures in the following table, against release 1.2's S30 and S31.

============================================== ============ ============
Draw                                           Release 1.2  Release 1.3
============================================== ============ ============
bank, control, top-level testbench alone       13 of 20     19 of 20
bank, control, both testbenches                16 of 20     20 of 20
bank, all modules, top-level testbench alone   29 of 30     29 of 30
top, control                                   19 of 20     20 of 20
top, all modules                               28 of 30     28 of 30
============================================== ============ ============

The top's control survivor of release 1.2 (96, a write-stage gate enable of
``u_bank2`` stuck at 1) is now caught by the write row check. The seven
survivors of the bank's release 1.2 release run, and the first failing line
of each in the bank's release run on the R37 build (section 4), are given
in the following table. Every one failed first in ``test=chains`` there.
The runs on ``cd3f466`` before it caught the same six, first in
``test=convert``.

=== ============================================= =====================================================
#   Mutant                                        First failing line
=== ============================================= =====================================================
91  reset term of the write-stage gate enable     ``bank pins: bank 0 lane 0: in reset the wide write
    stuck at 0                                    row is 127, not 0, the read row two edges before (clk
                                                  edge 7, 7.500 ns)``
97  the control block's reset inverted            ``bank pins: bank 0 lane 0: write data changed with
                                                  no write (clk edge 75, 75.500 ns)``
99  reset term of the read-stage gate enable      ``bank pins: bank 0 lane 0: in reset the wide write
    inverted                                      row is 127, not 0, the read row two edges before (clk
                                                  edge 7, 7.500 ns)``
104 ``valid_b0`` not reset                        survives the top-level testbench; in the normal run
                                                  the bank testbench fails it
                                                  (``arf_bank_tb.test=reset,seed=3``: ``read result``)
105 reset term of the write-stage gate enable     ``bank pins: bank 3: write row moved from 56 to 58
    stuck at 1                                    with no write (clk edge 606, 606.500 ns)``
106 ``op_valid`` term of the port gate enable      ``bank 0: read row moved to 0 with no operation (clk
    stuck at 1                                    edge 260, 260.500 ns)``
109 the control block's reset stuck at 1 in the   ``bank pins: bank 0: write row moved from 127 to 0
    gate enables                                  with no write (clk edge 259, 259.500 ns)``
=== ============================================= =====================================================

Mutant 104 stays a survivor of the top-level testbench. It leaves
``valid_b0`` unreset, so that the register takes ``op_valid`` during the
bank's reset. The top stops sending operations before the bank's reset
asserts and sends none until the bank has left it, so ``op_valid`` is 0 in
every reset cycle and the mutant changes nothing that the top's ports or the
register file pins show. No proof was run on it, so it is not called
equivalent.

3 Bank Setup Trace
==================

S30 read +21.5 ps of setup at SS in the bank, from ``op_kind[0]`` to the
enable of lane 0's port clock gate, against +53.0 ps on release 1.1 (S27).
The path was traced on R35's routed bank, on sign-off's SPEF, with a session
that gives sign-off's slack exactly. The lines of S30's report are these.

.. code-block:: text

                              0.5500    0.8853 v input external delay
     1    0.6253    0.0128    0.0010    0.8864 v op_kind[0] (in)
     1    0.5364    0.0105    0.0288    0.9152 v hold3373/Y (BUFx2_ASAP7_75t_R)
     2    2.9662    0.0189    0.0275    0.9427 v input517/Y (BUFx2_ASAP7_75t_L)
     1    0.7013    0.0162    0.0163    0.9590 ^ _13571_/Y (INVx1_ASAP7_75t_R)
     8   12.0426    0.1314    0.0738    1.0328 ^ _13573_/Y (AND3x1_ASAP7_75t_SL)
     1    8.1262    0.0938    0.0647    1.0975 ^ _13583_/Y (AO21x1_ASAP7_75t_SL)
                    0.0958    0.0078    1.1053 ^ g_lane[0].u_lane.u_port_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)
                    0.0234    0.0013    1.2126 ^ g_lane[0].u_lane.u_port_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)
                             -0.0559    1.1267   library setup time
                                        0.0215   slack (MET)

The loss comes from a hold buffer on the port's stem, ``hold3373``, between
``op_kind[0]`` and its input buffer (``hold3153`` sits the same way on
``op_kind[1]``). The clock step's hold repair put it there: the bank's clock
step log reads ``worst slack max 50.573`` after the setup repair, then
``Inserted 850 hold buffers`` and ``worst slack max 27.43``. Release 1.1's
clock step ended at +53.7 ps with no buffer on these stems. A stem buffer
delays the lane port gate's enable decode as well as the port register, and
costs the path 28.8 ps at SS.

The repair was needed because the port registers behind the control port gate
(``u_ctrl.kind_b0``) now get their clock 20.2 ps after the bank's mean at FF
(208.8 ps against 188.6 ps), against 0.4 ps on release 1.1 (193.9 against
193.5 ps), through ``delaybuf_10_clk``, ``delaybuf_9_clk`` and
``clkbuf_leaf_7_clk``. That uses up most of the 30 ps hold budget of the
operation port. The narrower core itself changed little on the path, as the
following table shows.

=========================================== ============ ============
Part of the path, SS                        Release 1.1  Release 1.2
=========================================== ============ ============
``op_kind`` pins, x (south edge, M3)        88.3 um      84.4 um
lane 0 port gate                            22.4, 7.3 um 19.3, 6.5 um
port to the inverter input                  25.2 ps      58.2 ps
AND3 input to ENA                           142.3 ps     146.3 ps
clock at the lane 0 gate, early             208.1 ps     212.6 ps
ICG setup at ENA                            54.8 ps      55.9 ps
slack, ``op_kind[0]``                       +54.1 ps     +21.5 ps
=========================================== ============ ============

The fix to build next keeps hold delay off the stems of the ports that feed a
clock gate enable: in the bank's clock step, the nets from ``op_kind``,
``op_valid`` and ``op_mask`` to their input buffers are set do-not-touch
around the hold repair, so that it delays only the register branch behind
the input buffer. On an in-memory edit of R35's database, not written back,
with the two stem buffers bypassed and one BUFx2 in front of each
``kind_b0`` input, setup read +49.8 ps at SS and the kind registers' hold
+22.3 and +17.6 ps at FF. The registers have 276 ps of setup slack, so the
branch buffer costs nothing. That the installed repair skips do-not-touch
nets was not checked, no flow stage was run with the change, and why the tree
builder put the control port gate behind two delay buffers was not traced.
The flow is unchanged in this release.

4 Full Run
==========

One ``make signoff`` ran at commit ``cd3f466`` from a fresh clone with an
empty build folder, uninterrupted, from 15:24 for 10,592 s (2 h 57 min), and
ended with ``signoff: every step passed``. R37 is its bank and R38 its top,
and S32 and S33 their sign-off runs.

.. code-block:: text

   SIGNOFF PASS arf_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS geoduck_arf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The layout is release 1.2's. The final DEF of each level is byte for byte
that of R35 and R36, and ``signoff run --record`` wrote the same figures into
``runs/signoff.csv``, which therefore did not change. The figures compared are
given in the following table.

=================================== ================================ ==========
Figure                              R37, R38 (S32, S33)              R35, R36
=================================== ================================ ==========
setup at SS, bank and top           +21.5 and +10.0 ps               the same
hold, bank at FF, top at worst      +10.9 ps, +3.8 ps (shift, FF)    the same
flat setup at SS, flat hold at FF   +8.3 ps, +6.2 ps (shift +5.1)    the same
IR drop, bank and top, VDD / VSS    0.496 / 0.485%, 1.297 / 1.587%   the same
clock slew at SS, bank and top      57.3 and 53.1 ps                 the same
cells, bank, top and whole          15,934, 29,875, 93,611           the same
hold buffers, bank and top          868 and 2,594                    the same
bank utilization, channel           52.14%, 9.81 um                  the same
SLVT share, bank, top, whole        26.60, 9.05, 21.00%              the same
idle over full load                 10.73% (5.754 of 53.625 mW)      the same
earliest bank input, FF, routed     33.5 ps (``u_bank0/op_addend``)   the same
=================================== ================================ ==========

The run took 2,613 s less than R35 and R36. Its stages and thread counts are
the same, and the difference was not traced further than the identical
results. CI ran beside it.

The release runs ran on the same build, each with its own output folder. Both
pass, and the top's ``levels`` check, which reads the bank's release report,
passes with it.

.. code-block:: text

   SIGNOFF PASS arf_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS geoduck_arf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make handoff`` on the same build gave ``HANDOFF PASS: 30 views in
build/handoff`` in 319 s. ``make report-bank-inputs`` read the same arrivals
as on release 1.2. ``.ci/run`` passed in 669 s at ``cd3f466`` from a clean
clone with an empty ``HOME`` and ``NUM_CORES=4``, beside the full run.

5 Not Run
=========

- No proof was run on mutant 104, which stays a survivor of the top-level
  testbench and is not called equivalent.
- The lane port, operand and copy gates and the return gate are not checked
  by the top-level testbench, since no register file pin shows them. The
  gates' own enable pins are not watched.
- The bank setup fix of section 3 was judged on an in-memory edit only, and
  no flow stage was run with it.
- No proof was run on the monitor's reset delay of four edges. It was read
  from the reset path of the specification, section 3.3, and matched the
  register file pins in every run of the unmutated design.
