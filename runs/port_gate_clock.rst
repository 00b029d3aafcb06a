============================================================================
Bank Port Gate Clock and Enable Stems, Runs C14 to C19, R41 to R43, S36, S38
============================================================================

1 Cause
=======

From release 1.2 on, the bank's setup at SS read +21.5 ps against +53.0 ps
in release 1.1, on a path from ``op_kind[0]`` to a lane port gate's enable.
A hold buffer on the stem of ``op_kind[0]`` delayed it (record of the gate
rules, section 3). These runs trace why the clock step needed that
buffer, and change the step.

C14 is the bank of release 1.4 (commit ``225f86b``) built again to the clock
step in an empty build folder. It equals R39's clock step: 850 hold buffers
and the same slack. C15 is release 1.1's bank (``b2afbe3``) built the same
way, and it equals C12: 601 hold buffers and +53.7 ps. On both,
``make report-clock-branch`` reads the clock arrival of the control port
gate's registers against the bank's mean at FF, on the step's own wire
estimate. The late arrival of a register is compared with the mean of
sign-off's constraints, which is midway between early and late, so a
register on the mean reads about +9 ps.

.. code-block:: text

   C14 (release 1.4)
   register u_ctrl.kind_b0\[1\]$_DFF_P_  arrival 212.5 ps, +21.8 ps from the mean
     clkbuf_1_1__f_u_ctrl.port_clk  BUFx12  (82.8, 21.6) um  output 210.3 ps  fanout  9
     clkbuf_0_u_ctrl.port_clk       BUFx12  (72.8, 19.2) um  output 191.6 ps  fanout  2
     u_ctrl.u_port_gate.u_icg       ICGx2   (72.8, 19.4) um  output 176.4 ps  fanout  1
     clkbuf_leaf_7_clk              BUFx8   (62.6, 15.7) um  output 162.5 ps  fanout  4
     delaybuf_9_clk                 BUFx12  (59.6, 21.9) um  output 142.7 ps  fanout  1
     delaybuf_10_clk                BUFx12  (50.0, 26.2) um  output 123.0 ps  fanout  4
     clkbuf_1_0__f_clk              BUFx12  (56.0, 28.6) um  output 100.4 ps  fanout 10

   C15 (release 1.1)
   register u_ctrl.kind_b0\[1\]$_DFF_P_  arrival 195.7 ps, -0.4 ps from the mean
     clkbuf_1_1__f_u_ctrl.port_clk  BUFx12  (84.1, 14.0) um  output 193.7 ps  fanout 10
     clkbuf_0_u_ctrl.port_clk       BUFx12  (76.0, 16.7) um  output 175.6 ps  fanout  2
     u_ctrl.u_port_gate.u_icg       ICGx2   (76.0, 17.0) um  output 160.4 ps  fanout  1
     delaybuf_2_clk                 BUFx12  (89.4, 14.0) um  output 147.2 ps  fanout  3
     delaybuf_1_clk                 BUFx12  (89.6, 14.3) um  output 130.3 ps  fanout  1
     delaybuf_0_clk                 BUFx12  (89.9, 14.6) um  output 116.1 ps  fanout  1
     clkbuf_leaf_6_clk              BUFx8   (90.2, 15.7) um  output 100.7 ps  fanout  2

The tree builder builds the tree of each clock gate apart, with the 36
gates as the sinks of one tree from the root. It then balances the trees
(``CTS-0033``), putting delay buffers in front of the gates whose trees
are shallower than the deepest, the return gate's, which spans all eight
lanes (560 sinks, three or four levels). It inserted 19 delay buffers in
both releases. The number of buffers in front of a leaf buffer of the
gates' tree is set for the gates that share it. In release 1.1 the control
port gate hung on the last of a chain of three, which it shared with lane 5's
port and operand gates. In release 1.4, whose bank core is 80 sites
narrower, it shares ``clkbuf_leaf_7_clk`` with the port gates of lanes 2
and 3 and the operand gate of lane 3, behind a chain of two, so its clock
passes one leaf buffer more. Its pin reads 25.8 ps before the mean at FF
against 46.8 ps in release 1.1, and its registers 21.8 ps after the mean.
The mean arrivals of some register groups at FF are given in the
following table, each as its late arrival less the bank's mean.

=========================================== ============ ============
Registers or gate pin                       C15 (1.1)    C14 (1.4)
=========================================== ============ ============
control port gate, clock pin                -46.8 ps     -25.8 ps
control port registers (``kind_b0``)        -0.3 ps      +21.8 ps
control port registers (``mask_b0``)        +0.5 ps      +23.7 ps
lane port gates, clock pins                 -35.6 ps     -33.9 ps
lane port registers (``addend_b0``)         +14.4 ps     +15.9 ps
``bank_rst_n`` port register                +2.3 ps      +35.6 ps
return gate, clock pin                      -94.0 ps     -89.0 ps
=========================================== ============ ============

The operation port's hold budget is 30 ps from the mean, and the registers
that capture it sit on a hold check of 8 ps uncertainty plus their own hold
time. At +21.8 ps the control port registers left the hold repair short,
and it put 10 buffers on the stems of ``op_kind`` and ``op_mask``, ahead of
their input buffers, which also feed the lane port gates' enable decode. The ``bank_rst_n`` register
is late as well, behind the far-sink buffer ``clkfar_1``, but ``rst_n``
reaches no gate enable through logic, so its hold buffers delay no enable.
It was left as it is.

2 Changes
=========

The changes are in the bank's clock step, ``flow/arf_bank/clock.tcl`` with
its procedures in ``flow/lib/clock_tree.tcl``.

* The control port gate is moved to the tree net that brings its
  registers' late arrival nearest the bank's mean at the slow corner,
  keeping the depth of its own tree (``FLW-9232``). In C16 it moved from
  ``clkbuf_leaf_7_clk``'s net to ``delaybuf_9_clk``'s output, and the
  leaf buffer kept its three other gates.
* The port nets that reach a clock gate's enable through logic are found by
  query and set do-not-touch before the clock step's repair. There are 11:
  ``op_kind[1:0]``, ``op_mask[7:0]`` and ``op_valid``. The mark stays in
  the database, so the repairs after global routing and in the ECO rounds
  leave them alone too. The step stops with ``FLW-9236`` if a hold buffer
  lands on one.

.. code-block:: text

   [INFO FLW-9221] clock_tree: u_ctrl.u_port_gate.u_icg on delaynet_9_clk, registers at 349.8 ps before, 312.5 ps expected, target 314.1 ps
   [INFO FLW-9224] clock_tree: 11 port stems into clock gate enables set do-not-touch

These lines were printed at ``72bf890``. Commit ``3e3e44b`` gave the two
steps message numbers of their own, ``FLW-9232`` and ``FLW-9235``, since
9221 to 9225 were also used by the top's clock step, and the stop on a stem
buffer is ``FLW-9236``.

That the installed repair honours the mark was read from the result, not
assumed: on C16 and on R41's final database each of the 11 port nets
drives only its input buffer (``op_kind[0]`` drives ``input517/A``), and
the hold repair put its buffers on the register branches behind the input
buffers. Its code skips a driver whose net it may not buffer
(``okToBufferNet``), and then works on the next driver of the path.

C17 moved the eight lane port gates to the mean in the same way. Their
registers then launched into the lane's B1 registers earlier, the hold
repair inserted 1,134 buffers against C16's 820, and the setup read
+36.3 ps on the flow's view against C16's +52.3 ps. That change was
dropped.

3 Clock Step Trials
===================

The clock step trials are given in the following table. Setup is read on
the step's placement estimate at SS with the sign-off constraints
(functional mode) and with the flow's constraints, which leave the scan
enables free, and hold at FF with the sign-off constraints.

=========================================== ========= ========= ========= =========
Figure, clock step                          C15 (1.1) C14 (1.4) C16       C17
=========================================== ========= ========= ========= =========
setup at SS, flow's constraints             +53.7 ps  +27.4 ps  +52.3 ps  +36.3 ps
setup at SS, functional                     not read  not read  +68.8 ps  not read
hold at FF                                  +11.1 ps  +11.1 ps  +11.2 ps  +10.7 ps
``kind_b0`` clock at FF, from the mean      -0.4 ps   +21.8 ps  +1.7 ps   not read
hold buffers                                601       850       820       1,134
hold buffers on ``op_*`` and ``rst_n``      not read  708       680       not read
hold buffers on a gate enable stem          none      10        none      none
=========================================== ========= ========= ========= =========

C16 read more than the +45 ps that the step had to reach, so the full run
was started on it (section 4).

4 Full Run
==========

R41 and R42 are ``make signoff`` at ``72bf890``, started from a fresh clone
with an empty build folder, 8 threads for the bank and 10 for the top. The
bank (R41) was built and signed off. S36 gave **SIGNOFF PASS**, 27 checks,
with setup +24.9 ps at SS and hold +10.4 ps at FF. ``make
report-clock-branch`` on the final database read ``kind_b0`` at +0.2 ps
from the mean at FF, and no hold buffer sits on a gate enable stem. The bank
holds 837 hold buffers: 680 on ``op_*`` and ``rst_n``, 35 on scan links that
drive a scan input alone, 3 on scan links that also drive logic, 109 between
registers and logic, 9 on ``scan_in`` and 1 other. Utilization is 52.12%.
``make check-latency`` and ``make check-xprop`` passed in the same run.

The top (R42) stopped in its first ECO round. The check before it read
setup +10.2 ps, hold -1.2 ps and 5 slew misses, and its repair stopped
while looking up a violator:

.. code-block:: text

   [ERROR FLW-9407] eco: no instance for the pin u_row_output.wbrow_data[74]$_DFF_P_/SI

The register's name holds brackets that the database escapes, and the
lookup tried the name only as it was printed. Commit ``a56dd4b`` makes it
try the escaped name as well, and the fix was read on R42's routed database.
Since every step of ``make signoff`` after the top depends on the top's
final database, each of them failed: ``signoff-top``, flat timing, the
netlist checks, the scan check, the clock slew, idle power, threshold
voltage share and utilization checks. The clone was set to ``a56dd4b``,
and the top's ECO and finish stages were started again in it from R42's
routed database. The bank's sign-off was run again there with its stamps
as they were and gave SIGNOFF PASS again. The machine was replaced while
that ECO round was running, and with it the build folder, so the top of
R42 has no final database, no sign-off and no figure beyond the first ECO
check. R42 is therefore a failed run.

The bank's release run on R41 (``signoff run --release``) failed on the
control mutants alone, 13 of 20 caught by the top-level testbench against a
bar of 14, with the same survivors as release 1.4.

5 Setup Attempts After R41
==========================

R41 read +24.9 ps at SS in S36, against +68.8 ps on C16's estimate, so the
change of section 2 misses the +45 ps that the bank had to reach. Its worst
path still runs from ``op_kind[0]`` to a lane port gate's enable, now with
no hold buffer on the stem.

.. code-block:: text

                              0.5500    0.8846 v input external delay
     1    0.6873    0.0129    0.0011    0.8857 v op_kind[0] (in)
     2    3.5964    0.0220    0.0295    0.9152 v input517/Y (BUFx2_ASAP7_75t_L)
     1    0.7493    0.0177    0.0178    0.9331 ^ _13571_/Y (INVx1_ASAP7_75t_R)
     8   12.8196    0.1396    0.0774    1.0105 ^ _13573_/Y (AND3x1_ASAP7_75t_SL)
     1    4.6550    0.0772    0.0889    1.0994 ^ _13582_/Y (AO21x1_ASAP7_75t_R)
                    0.0774    0.0024    1.1018 ^ g_lane[1].u_lane.u_port_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)
                    0.0241    0.0012    1.2119 ^ g_lane[1].u_lane.u_port_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)
                             -0.0552    1.1267   library setup time
                                        0.0249   slack (MET)

The stem itself now costs 29.5 ps (input buffer) against 56.3 ps on R35,
but the estimate at the clock step was 43.9 ps too high. The input delay
counts from the register nearest the mean, and the enable is checked at the
gate's clock pin. On C16's estimate the worst path's gate (lane 6) had its
clock pin 83.0 ps ahead of that register at SS. On the routed layout the
worst gate (lane 1) has it 122.7 ps ahead. Since the estimate read a large
margin, the clock step's
setup repair, with its margin of 10 ps, left the enable decode at its
synthesized sizes (``_13582_`` an RVT ``AO21x1``).

The second attempt (commit ``0e3760d``) lets the clock step's repair see the
11 stem ports 80 ps later than their 550 ps budget, about twice the
error of the estimate, and sets the budget back once the repair is done. The written
constraints (``4_cts.sdc``) keep 550 ps. The repair resized 13 cells (2
upsized, 11 to another threshold voltage). It was built on the bank alone in
the working build, from C16's placement, to sign-off: C18 is its clock step
and R43 the routed bank, signed off in S38.

.. code-block:: text

   [INFO RSZ-0051] Resized 13 instances: 2 up, 0 up match, 0 down, 11 VT
   [INFO FLW-9401] eco: setup 85.9 ps, hold 10.2 ps, 0 slew and 0 load misses
   SIGNOFF PASS arf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

     2    3.5488    0.0193    0.0243    0.9098 v input517/Y (BUFx2_ASAP7_75t_SL)
     1    0.7209    0.0141    0.0113    0.9212 ^ _13571_/Y (INVx1_ASAP7_75t_SL)
     8   12.8558    0.0763    0.0534    0.9746 ^ _13573_/Y (AND3x2_ASAP7_75t_SL)
     1    7.0293    0.0818    0.0606    1.0352 ^ _13583_/Y (AO21x1_ASAP7_75t_SL)
                    0.0826    0.0047    1.0399 ^ g_lane[0].u_lane.u_port_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)
                                        0.0862   slack (MET)

The enable decode takes 155.6 ps from the port against 217.2 ps on R41.
S38 read setup +86.2 ps and hold +10.2 ps, and the bank holds 837 hold
buffers (680 on ``op_*`` and ``rst_n``, none on a stem). The figures of the
three bank builds are given in the following table.

=========================================== ============ ============ ============
Figure, bank                                R39 (1.4)    R41          R43
=========================================== ============ ============ ============
setup at SS, sign-off                       +21.5 ps     +24.9 ps     +86.2 ps
worst setup endpoint                        lane 0 port  lane 1 port  lane 0 port
                                            gate enable  gate enable  gate enable
enable decode, port to ``ENA``              220.0 ps     217.2 ps     155.6 ps
hold at FF, sign-off                        +10.9 ps     +10.4 ps     +10.2 ps
``kind_b0`` clock at FF, from the mean      +20.2 ps     +0.2 ps      +0.1 ps
hold buffers on a gate enable stem          10           none         none
hold buffers, all (``op_*`` and ``rst_n``)  868 (708)    837 (680)    837 (680)
sign-off                                    PASS (S34)   PASS (S36)   PASS (S38)
=========================================== ============ ============ ============

The ``kind_b0`` figures are those of ``make report-clock-branch`` on the
final database and SPEF (R39's is R35's, from the record of the gate rules,
section 3). The enable decode runs from ``op_kind[0]`` to the worst
endpoint's ``ENA``.

No full ``make signoff`` ran at ``0e3760d``. Its figures are those of the
bank alone, and of a top built on its views to the clock step as far as
section 5.1 gives them. The next full build of both levels includes it.

5.1 Top on R43's views
----------------------

C19 is the top's clock step on R43's views, in the working build with 5
threads. It inserted 727 hold buffers and read setup +11.4 ps and hold
+11.9 ps on the flow's view. ``make report-bank-inputs-cts`` on it passed
every session:

.. code-block:: text

   BANK INPUTS PASS flat func fast: earliest arrival 38.4 from the bank's mean at u_bank0/op_addend[206], hold budget 30.0 (minimum input delay of constraints/arf_bank.func.sdc), margin 8.4
   BANK INPUTS flat func slow u_bank3: latest arrival 841.8 from the bank's mean at u_bank3/op_addend[319] from u_skid0.valid0$_SDFF_PN0_, worst setup slack 0.2 at u_bank3/op_mask[1]

The earliest arrival is the same in shift mode. The worst setup into a bank
at the clock step is +0.2 ps, on ``u_bank3/op_mask[1]``, the farthest bank.
C19 was not routed, so flat timing on R43 was not run.

6 Not Run
=========

* The top of ``72bf890`` or of ``0e3760d`` was never finished, so neither
  has a top sign-off, flat timing, handoff or own check on its final
  netlists. The next full build of both levels is recorded on its own.
* The clock step trials read setup on the step's own wire estimate, which
  read the stems' margin 43.9 ps too high on R41 (section 5). The +45 ps
  that the clock step had to reach was met at the clock step by C16 and C18
  alike, but only R43 kept it to sign-off.
* The ``bank_rst_n`` port register stays about 35 ps after the mean at FF.
  It reaches no clock gate enable, and it was not changed.
