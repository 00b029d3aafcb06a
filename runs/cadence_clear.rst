==============================================================================
Writeback Cadence, Accumulates Through a Clear, Shift-Mode CI Gate, R44, R45
==============================================================================

1 Writeback Cadence Beside Busy Ports
=====================================

With both ports adding in every cycle to other rows of one bank, and
back-to-back writeback requests reading that bank with ``wbrow_ready`` at 1,
one-row requests left one row every 3 cycles, against one every 2 in the
Geoduck-ARF Interface Specification, section 4.4. At each handshake the
sequencer copied the occupancy of both skid buffers, whatever the entries'
indices, and held the request's reads until that many pops of each port had
been seen. Reads have priority in a bank, so the held entries were granted
only between reads, and the sequencer, which takes a new request one cycle
after the read before it, found the buffers full again at every handshake.

The entries ahead of a request are always the oldest of each skid buffer,
so the slot's count tells which of the two entries they are. The skid
buffers now give the index and region of both entries, and a row's read
waits only while one of the entries ahead holds its own index and region.
The compare is made for the slot's next row and for a new request in
parallel, and the handshake picks between them last, so that the late
``wbreq_valid`` stays off the compare.

The rows in 1,000 steady cycles of ``+test=wb_cadence`` (4 converters) are
given in the following table. The first two columns are the committed test.
The third is a copy of it, not committed, whose adds all go to the index
that the rows read. That load is the one that section 4.4 now states.

===================== =============== =============== =======================
Count of each request Before the mend After the mend  After, adds to the
                                                      index read
===================== =============== =============== =======================
1                     334             500             334
2                     444             500             444
3                     500             500             500
4                     500             500             500
===================== =============== =============== =======================

A count of 1 or 2 with adds to the index read keeps its old rate. Both
ports put up to four adds to that index ahead of each request, which the
bank can take only between reads, and the sequencer looks one request
ahead. Every row of the committed test compared equal to the model (2,615
rows).

2 Accumulates Through a Clear
=============================

A core reset lost an accumulate accepted 40 cycles before ``rst_n`` fell,
after ``pready`` of a CLEAR write, outside the reset window of the
Interface Specification, section 7.2. The skid buffers went on accepting
while the clear drained and walked, and the arbiter grants no accumulate
during the walk, so up to two accepted accumulates per port waited for up
to 128 cycles, where the reset cleared them.

The clear walker now closes both ports' acceptance, through the registered
ready of each skid buffer, from the edge that starts the drain until the
walk ends, and the drain also waits for an accumulate accepted at that
edge. Each ready output is still a register ANDed with the run flag.

``+test=clear_reset`` gives the following lines.

.. code-block:: text

   before: BENCH FAIL row 0 (index 5, mode 1, request at edge 818) reads 0000...0000, expected 000003e8000003e8...000003e8 (clk edge 829, 828.500 ns)
   after:  index 5 reads 1000 in every lane

The reference model had left unknown every accumulate accepted since a
clear started when a core reset came during the walk, which hid the loss.
It now leaves unknown only the accumulates of the reset window and the
clear's own region. With it, the existing ``+test=reset_core`` also failed
before the mend (an integer add accepted 37 cycles before the reset, during
a wide clear) and passes after it.

The longest run of ``acc0_ready`` at 0 around a full wide clear is given in
the following table.

====================================== =============== ===============
Port 0                                 Before the mend After the mend
====================================== =============== ===============
idle until after ``pready``            0               129
offering in every cycle                128             130
====================================== =============== ===============

The stall now spans the edge that takes the command, the drain and the
walk. The Interface Specification, section 5, and the Specification,
section 5.4, state it so.

3 Shift-Mode CI Gate
====================

The CI gate judged ``check_setup`` in functional mode alone. In shift mode
the stock clock gates, with ``test_mode`` holding their test enable at 1,
pass no edge in OpenSTA, and 4,738 bank registers showed as unconstrained.
The gate printed that count as a note, so a scan input without an input
delay, an unclocked register outside a gate, a loop or a rise in the count
all passed. The placed report sessions now read the clock gate Liberty
copies that flat timing and the clock slew check already use, in both
modes, and the gate fails on every line of ``check_setup`` in either mode.
On the placed bank both reports are empty.

The bad case of ``make ci-flow-bad`` gains a shift-mode session whose
constraints leave ``scan_in[0]`` without an input delay. The gate fails it:

.. code-block:: text

   FAIL shift: check_setup: Warning: There is 1 input port missing set_input_delay.
   FAIL shift: check_setup:   scan_in[0]
   FAIL shift: check_setup: Warning: There is 1 unconstrained endpoint.
   FAIL shift: check_setup:   g_lane[0].u_lane.addend_b0[6]$_DFF_P_/SI
   ci reports: 5 failures

The gate of ``3e3e44b`` reported only the functional failure on the same
reports, and passed the shift report alone.

4 Full Run
==========

R44 and R45 are the bank and the top of ``make signoff`` at ``111168a``,
started from a fresh clone with an empty build folder, with 8 threads for
the bank and 10 for the top. The build holds the RTL mends of sections 1
and 2, the CI gate of section 3, and the bank clock step of ``72bf890`` to
``3e3e44b`` (record of the port gate clock). The run took 10,810 s and
ended ``signoff: failed: check-gate-rules-netlist check-clock-slew``. Both
levels gave SIGNOFF PASS (S39, 27 checks; S40, 28 checks).

.. code-block:: text

   SIGNOFF PASS arf_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS geoduck_arf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   CLOCK SLEW FAIL arf_bank func slow: 4175 pins, 1 over the limit, max 60.3 ps at u_ctrl.ret_valid$_SDFF_PN0_/CLK
   GATE RULES FAIL test=random,seed=1: the bench did not pass, see build/gate_rules/netlist/runs/test=random,seed=1.log
   check_gate_rules: netlist, 1 of 12 runs failed

The bank's clock step read setup +95.5 ps and hold +11.2 ps on its own
estimate, as C18 did, and S39 read setup +86.2 ps, as S38 did on R43. The
worst bank path is still ``op_kind[0]`` to a lane port gate's enable.
``make report-clock-branch`` on R44's final database and SPEF read the
control port registers (``kind_b0``) +0.1 ps from the bank's mean at FF.
The bank holds 837 hold buffers, 680 of them on ``op_*`` and ``rst_n`` and
none on a gate enable stem.

The top's clock step read setup +14.8 ps and hold +11.5 ps on its estimate.
The first ECO check read setup +12.8 ps, hold -7.9 ps and two slew misses,
one repair round cleared them, and the second check read setup +12.3 ps and
hold +11.1 ps. S40's worst setup path runs from ``wbreq_base[4]`` through
the new compare of a request's index with the skid entries to the
sequencer's ``read_allowed`` register:

.. code-block:: text

                              0.4500    0.9496 ^ input external delay
     1   35.7317    0.1199    0.0948    1.0445 ^ wbreq_base[4] (in)
     6    7.8816    0.0577    0.0650    1.1095 ^ input1136/Y (BUFx2_ASAP7_75t_L)
     1    0.7005    0.0158    0.0703    1.1798 v _36396_/Y (XNOR2x2_ASAP7_75t_R)
     1    0.9985    0.0251    0.0634    1.2432 v _36398_/Y (OR4x1_ASAP7_75t_R)
     1    0.6336    0.0245    0.0775    1.3206 v _36399_/Y (OR5x1_ASAP7_75t_R)
     1    1.5408    0.0225    0.0367    1.3573 v _36400_/Y (AND4x1_ASAP7_75t_R)
     1    1.1050    0.0181    0.0333    1.3906 v _36563_/Y (AO32x1_ASAP7_75t_SL)
                                        0.0113   slack (MET)

The figures of the two builds are given in the following table.

=========================================== ============ ============
Figure                                      R39, R40     R44, R45
                                            (1.4)        (1.5)
=========================================== ============ ============
bank setup at SS, sign-off                  +21.5 ps     +86.2 ps
bank hold at FF, sign-off                   +10.9 ps     +10.2 ps
``kind_b0`` clock at FF, from the mean      +20.2 ps     +0.1 ps
hold buffers on a gate enable stem          10           none
top setup at SS, sign-off                   +10.0 ps     +11.3 ps
top hold, worst (shift, FF)                 +3.8 ps      +5.7 ps
flat setup at SS                            +8.3 ps      +11.2 ps
flat setup into the banks                   +8.3 ps      +11.9 ps
flat hold at FF, functional and shift       +6.2, +5.1   +9.0, +4.0
earliest arrival at bank inputs, FF         33.5 ps      33.0 ps
transition at bank input pins, SS           90.2 ps      99.2 ps
bank clock slew, SS                         57.3 ps      60.3 ps
hold buffers, whole design                  6,066        5,988
hold buffers, bank (``op_*``, ``rst_n``)    868 (708)    837 (680)
hold buffers, top (accumulate inputs)       2,594        2,640
                                            (2,308)      (2,453)
top mutants, all and control                28, 19       27, 19
``make signoff`` wall time                  11,938 s     10,810 s
=========================================== ============ ============

After the build, the top's draw left mutant 16 alive: the walker's re-arm
term with ``clear_request`` stuck at 0 starts a second, empty drain after a
CLEAR that clears nothing. ``+test=clear_reset`` now counts the ready cycles
through such a CLEAR (commit ``905cb94``). On a copy of the RTL with the
mutant it fails with ``a CLEAR that clears nothing held acc0_ready low for
2 cycles, more than 1``, and ``signoff run --only
design,bench,mutants,coverage`` at ``905cb94`` caught 28 of 30 and 19 of
20, with survivors 8, 17 and 96 as in release 1.4.

``make handoff`` on the build built and checked all 30 views in 363 s
(HANDOFF PASS). CI (``.ci/run`` with an empty HOME and ``NUM_CORES=4``)
passed at ``111168a`` in 889 s. The pictures ``arf_bank.routed.png`` and
``geoduck_arf.routed.png`` were drawn from R44 and R45.

5 Misses
========

The bank clock pin of ``u_ctrl.ret_valid`` reads 60.3 ps at SS against the
SDC's 60 ps. It is one of ten sinks of ``clknet_1_1__leaf_clk_regs``, 35.4
um east and 34.0 um south of its BUFx24 driver, 69.4 um in all, and the
clock step splits a sink off its net only beyond 70 um. ``u_ctrl.read_b1``
on the same net reads 52.7 ps. S39 reads the tree's slew at TT, 56.5 ps.

On the final netlists, ``make check-gate-rules-netlist`` runs the top-level
testbench with the kit's cell models and 10 ps on every flop and latch
output. In ``+test=random +seed=1`` the testbench fails:

.. code-block:: text

   BENCH FAIL row 0 (index 70, mode 1) is out of bounds but reads 7fffffff0000e44626e2219e00007a337fffffffffffe86aee2ccefcffff168a (clk edge 2512, 2511.500 ns)

Every gate rule passed in that run. It fails the same way with four
different random start states and with the ``pclk`` phase moved by 50 ps
either way. The same run passes on the RTL (CI, the same harness) and on
the same netlist in S40's own simulation (gatesim, 24 of 24, which flattens
the netlist with its own cell models and no delays). The equivalence check
of S40 passed. A trial of the check with the read data of the three memory
models delayed by 10 ps, like the flops' outputs, failed the same way, so a
race at the memory outputs is not the cause. The cause has not been found.

6 Not Run
=========

No release run (``signoff run --release``) was made on R44 and R45. The
bank's control draw by the top-level testbench alone reads 13 of 20 in
S39's note, as in release 1.4. The clock step and flat timing were not run
with ``WB_CONVERTERS`` other than 4. The special load of section 1 was
measured with a copy of the test that is not committed, and the rates of
section 2 only for port 0.
