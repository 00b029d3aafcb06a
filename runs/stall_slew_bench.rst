==============================================================================
Clear Stall, Bank Clock Slew and the Netlist Bench Run, R46 to R48
==============================================================================

1 Clear Stall
=============

Release 1.5 closed both skid buffers' ready registers from the edge that
takes a CLEAR command until the walk ended, so that no accepted accumulate
waited through a walk. With port 0 offering in every cycle and nothing else
running, ``acc0_ready`` was 0 at 130 edges in a row through a clear of the
full wide region: the command edge, the one-cycle drain of the accumulate
accepted at that edge, the start of the walk and its 128 rows. The
Geoduck-ARF Interface Specification, section 5, had stated up to 128 cycles
before that release.

Only an accumulate that would wait longer than the 8-cycle window of the
Interface Specification, section 7.2, must be kept out of the skid buffers.
The walker now lets the ready registers open again when the walk is four
rows from its last row, and until the walk ends each port takes one
accumulate. That accumulate waits out at most three rows and is then
granted behind at most two writeback reads and the other port, the worst
wait of any busy cycle.

The longest run of ``acc0_ready`` at 0 through a full wide clear is given in
the following table (``+test=clear_reset``).

====================================== =========== =========== ==========
Port 0                                 Release 1.4 Release 1.5 Now
====================================== =========== =========== ==========
idle until after ``pready``            0           129         125
offering in every cycle                128         130         126
====================================== =========== =========== ==========

The test now fails above 128 with port 0 offering. On the release 1.5 RTL:

.. code-block:: text

   BENCH FAIL clear_reset: a 128-row clear held acc0_ready low for 130 cycles in a row with port 0 offering every cycle, more than 128 (clk edge 687, 687.000 ns)

A second case accepts an integer accumulate in the last rows of the walk,
with port 1 and a writeback request on the same bank, and resets the core
at the ninth edge after the accept. After the walk the bank serves a read,
port 1, a read and then port 0, and the index reads the accumulate back.
A scratch copy of the RTL that reopened the ports ten rows before the end
lost it (``row 0 (index 9 ...) reads 0..., expected 000007d0...``).

2 Bank Clock Slew
=================

On R44 the bank clock pin of ``u_ctrl.ret_valid`` read 60.3 ps at SS
against the SDC's 60 ps. The pin is one of ten sinks of
``clknet_1_1__leaf_clk_regs``, whose BUFx24 driver at (97.2, 43.3) um feeds
control registers spread over 43 x 51 um, and it sits 69.4 um from the
driver, just inside the 70 um beyond which the clock step splits a register
off its net. ``u_ctrl.read_b1`` on the same net read 52.7 ps, and the
input of the buffer that the step had already split off (``clkfar_1``)
57.4 ps, because the net as a whole was long. The sink of R44's other
control leaf net, ``clknet_1_0__leaf_clk_regs``, that lay farthest from its
driver sat at 69.5 um.

The clock step now splits at 50 um, on every clock net of the bank as
before. R46 reran the bank from R44's placed database with that change
alone (8 threads). The step put two registers of each control leaf net
behind a new buffer:

.. code-block:: text

   [INFO FLW-9214] clock_tree: 2 sinks of clknet_1_1__leaf_clk_regs behind clkfar_1 at (115.4, 25.2)
   [INFO FLW-9214] clock_tree: 2 sinks of clknet_1_0__leaf_clk_regs behind clkfar_2 at (51.8, 59.3)
   CLOCK SLEW PASS arf_bank func slow: 4177 pins, 0 over the limit, max 44.9 ps at clkmacro_g_lane__0___u_lane_u_wide_u_macro_1/Y

The sign-off run on R46 (S41) gave SIGNOFF PASS with 28 checks. Its figures
against R44's are given in the following table.

=============================================== ============ ============
Figure                                          R44 (S39)    R46 (S41)
=============================================== ============ ============
clock slew at SS, worst pin (own check)         60.3 ps      44.9 ps
clock slew at TT, worst pin (S39, S41)          56.5 ps      34.7 ps
port skew at SS                                 29.7 ps      23.4 ps
setup at SS                                     +86.2 ps     +88.1 ps
hold at SS                                      +13.0 ps     +8.4 ps
hold at FF                                      +10.2 ps     +10.0 ps
=============================================== ============ ============

3 Netlist Bench Run
===================

On R44 and R45's final netlists ``make check-gate-rules-netlist`` failed in
``+test=random +seed=1``, in the testbench, while every gate rule passed:

.. code-block:: text

   BENCH FAIL row 0 (index 70, mode 1) is out of bounds but reads 7fffffff0000e44626e2219e00007a337fffffffffffe86aee2ccefcffff168a (clk edge 2512, 2511.500 ns)

A trace of every port in every cycle, bound to the testbench in scratch
builds of the RTL and netlist simulations, showed the two identical up to
edge 214. There a STATUS read that had begun its setup phase at edge 179
was answered on the netlist at edge 214 and on the RTL at edge 224, one
``pclk`` cycle later, and the random stimulus went its own way after it. A
trace inside the RTL's APB block then showed the cause. ``psel`` rose at
179.3 ns, and with ``apb_run`` at 1 and ``request``, ``ready_q`` and
``ack_sync`` at 0 the term ``start`` should have been 1 from then on. It
read 0 at every ``clk`` edge until 184.5 ns, so ``request`` sampled 0 at
the ``pclk`` edge of 184.3 ns and rose only at 194.3 ns. The netlist's
``pready`` at edge 214 is what a request raised at 184.3 ns gives.

The testbench's tasks run in a class, and in Verilator 5.046 a write made
from a class method to a module variable does not make the continuous
assignments that read it evaluate again until a clock edge that they
depend on. A 30-line case showed it: a class task sets ``psel`` at a
falling ``pclk`` edge, ``start = psel & !request`` still reads 0 1 ns
later, and ``request`` misses the next rising edge. The same write from an
``initial`` block, or a copy made by a module process after the falling
edge, reaches ``request`` at that edge. In the RTL simulation every APB
access therefore began one ``pclk`` cycle later than in the design. The
testbench now drives every input of the design through a copy that a module
process makes 50 ps after each falling clock edge.

With the design's APB timing the run reaches a case that the reference
model got wrong. An INT_BOUNDS read (bounds 0 to 47) began its access phase
at edge 2414, the core performed it at about edge 2417, ``rst_n`` fell at
edge 2422 and ``pready`` returned 0x002f0000 at edge 2444. The Interface
Specification, section 7.2, allows that: an access that the core had
already performed completes after the reset, and a read may return the
value from before it. The model took the read as settling the register's
value after the reset, closed the record of the reset value (0 to 127), and
judged the row of integer index 70 out of bounds. A read across a core
reset now settles nothing.

The run's outcome in each set-up is given in the following table.

====================== ============================ ================ ==============================================
Simulation             Input drive                  Reference model  ``+test=random +seed=1``
====================== ============================ ================ ==============================================
RTL                    written from the class       release 1.5      BENCH PASS (APB accesses one ``pclk`` late)
RTL                    copies by a module process   release 1.5      BENCH FAIL, the same line, clk edge 2512
final netlists of R45  written from the class       corrected        GATE RULES PASS, 12 of 12 runs
RTL                    copies by a module process   corrected        BENCH PASS
====================== ============================ ================ ==============================================

The RTL with the design's APB timing fails at the same edge with the same
row as the netlist, and passes once the model reads section 7.2 correctly,
so the design was not at fault. ``+test=reset_core`` now also reads
INT_BOUNDS with a core reset 2 to 14 cycles into the access phase and then
writes back an index that only the reset bounds hold. It failed on the
release 1.5 model (``row 0 (index 70, mode 1) is out of bounds but reads
000002c3...``) and passes on the corrected one.

With the design's timing, ``+test=random`` failed on five of seeds 1 to 30
on the same family of model faults. Seeds 4, 13 and 28 read STATUS across
a core reset, and the model dropped the sticky events from before the
reset although section 7.2 lets the read return them. Seeds 7 and 9 wrote
CLEAR while the core was in reset, the core took it as it left reset, and
the ports stayed closed through the walk, which section 7.2 now states. The
model keeps the sticky bits that each reset may have seen, and the check
of the ready outputs 8 edges after reset gives a port the walk's rows when
a CLEAR written across the reset may run. All 30 seeds pass. A copy with
the walk's allowance cut by 8 edges fails seeds 7 and 9, and one with the
kept sticky bits forced to 0 fails seeds 4, 13 and 28.

4 Mutants
=========

The top's draw on the mended walker left one new survivor, mutant 9: bit 0
of ``end_row`` stuck at 0 in the walker's row compare. For a full wide clear
it reopens the ports one row early, so the accumulate taken in the walk
waits four rows instead of three. The Interface Specification then said
that the ports accept nothing "until four rows before the last row of its
walk", which the mutant also meets. Section 5 now says that they accept
nothing until the last four cycles of the walk, one cycle for each row, and
one accumulate each in those cycles. ``+test=clear_reset`` checks it at the
ports, from port 0's accept edges with port 0 offering in every cycle:

.. code-block:: text

   design: clear_reset: port 0 accepted at edge 630 in the walk and again from edge 634 after it, 4 cycles apart, limit 4
   mutant: BENCH FAIL clear_reset: port 0 accepted at edge 629 in a 128-row clear, 5 cycles before its first accept after the walk at edge 634, more than 4 (clk edge 737, 737.000 ns)

A copy whose walker took any number of accumulates in the walk failed on
the one-accumulate rule. ``signoff run --only
lock,design,bench,mutants,coverage`` at ``3949e8e`` caught 28 of 30 and 19
of 20 at the top (survivors 8, 17 and 96, as in release 1.4) and 29 of 30
and 16 of 20 at the bank.

5 Full Run
==========

R47 and R48 are the bank and the top of ``make signoff`` at ``3949e8e``,
started from a fresh clone with an empty build folder, 8 threads for the
bank and 10 for the top. The run took 13,034 s and ended ``signoff: every
step passed``.

.. code-block:: text

   SIGNOFF PASS arf_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS geoduck_arf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   check_gate_rules: netlist, 0 of 12 runs failed
   CLOCK SLEW: 0 of 12 sessions failed
   FLAT: 0 of 4 sessions failed

The bank's layout is R46's (setup +88.1 ps, hold +8.4 ps in S42). The
top's clock step read setup +14.9 ps and hold +11.1 ps. Its first ECO
check read setup -12.5 ps into ``u_bank3/op_addend[281]``, hold +1.4 ps
and two slew misses; after the first repair round the routed check read
-21.3 ps, and after the second +19.2 ps and hold +11.6 ps with no miss.
S43 read setup +19.2 ps and hold +6.6 ps.

The reports run on the build afterwards (``make report-hold-buffers``,
``report-bank-inputs``, ``report-bank-inputs-cts``, ``report-scan-links``,
``images-final`` and ``handoff``) all passed. Release 1.5's figures and
release 1.6's are compared in the following table.

=========================================== ============ ============
Figure                                      R44, R45     R47, R48
                                            (1.5)        (1.6)
=========================================== ============ ============
bank setup at SS, sign-off                  +86.2 ps     +88.1 ps
bank hold at SS                             +13.0 ps     +8.4 ps
bank hold at FF                             +10.2 ps     +10.0 ps
top setup at SS, sign-off                   +11.3 ps     +19.2 ps
top hold, worst (shift, FF)                 +5.7 ps      +6.6 ps
top port skew at SS                         27.3 ps      35.5 ps
flat setup at SS (into the banks)           +11.2 ps     +12.6 ps
                                            (+11.9 ps)   (+12.6 ps)
flat hold at SS, functional                 +12.4 ps     +19.3 ps
flat hold at FF, functional and shift       +9.0, +4.0   +10.0, +7.0
earliest arrival at bank inputs, FF         33.0 ps      35.7 ps
transition at bank input pins, SS           99.2 ps      96.1 ps
bank clock slew, SS                         60.3 ps      44.9 ps
top clock slew, SS                          51.8 ps      55.0 ps
hold buffers, whole design                  5,988        5,998
hold buffers, bank (``op_*``, ``rst_n``)    837 (680)    835 (681)
hold buffers, top (accumulate inputs)       2,640        2,658
                                            (2,453)      (2,514)
idle over full-load power                   10.69%       10.62%
top mutants, all and control                27, 19       28, 19
``make signoff`` wall time                  10,810 s     13,034 s
=========================================== ============ ============

The bank's hold at SS fell by 4.6 ps, and its worst path was not traced
in this release. The top's port skew rose
to 35.5 ps at ``u_row_output.wbrow_data[231]``, inside the 50 ps limit.

``make handoff`` on the build wrote and checked all 30 views in 330 s:

.. code-block:: text

   HANDOFF PASS: 30 views in build/handoff

6 Not Run
=========

No release run was made. S42's note gives the bank's control mutants by
the top-level testbench alone as 13 of 20 (65.0%), under the release bar
of 14. ``+test=random`` seeds 2 to 30 were run on the RTL only.
