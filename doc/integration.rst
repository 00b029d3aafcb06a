==============================
Geoduck-ARF Integration Notes
==============================

1 Block
=======

Geoduck-ARF is the accumulator register file of one GPU execution unit. It is
delivered as one hard block of 301.44 um by 253.80 um in ASAP7, which contains
four placed copies of the hardened bank ``arf_bank``. The core logic runs on
``clk`` at 1.0 GHz and the APB bus side on ``pclk`` at 100 MHz. Its behaviour at
the ports is defined in the Geoduck-ARF Interface Specification, and its design
in the Geoduck-ARF Specification.

The bank is 144.72 um by 72.63 um, with a core of 144.72 um by 72.09 um
from (0, 0.27), 2,680 sites by 267 rows. Its ports lie on M3 along the east
80 um of its south edge, and its clock pin at the south-east corner. The
four copies are placed as given in the following table, each with its port
edge toward the band across the middle of the die. Origins are the lower
left corners of the placed outlines, in um from the die's south-west
corner.

=========== ================ =========== ==============================
Instance    Origin           Orientation Port span along the band (x)
=========== ================ =========== ==============================
``u_bank0`` (1.08, 180.90)   R0          65.8 to 144.8
``u_bank1`` (155.61, 180.90) MY          156.6 to 235.5
``u_bank2`` (1.08, 0.27)     MX          65.8 to 144.8
``u_bank3`` (155.61, 0.27)   R180        156.6 to 235.5
=========== ================ =========== ==============================

The bank's width is 80 sites (4.32 um) under that of release 1.1. The east
banks move by twice that, 240 M3 pitches, so their mirrored pins stay on the
top's M3 tracks, and the row count is unchanged and odd, so the mirrored
rails still line up.

2 Connections
=============

The block's interfaces and their peers are listed in the following table. The
budget is the share of the cycle that the parent may use on its side of each
port, in both directions, counted from the mean clock arrival. The hold
budget is the parent's side of the hold check at the same reference: an
input may change no earlier than the mean clock arrival plus the minimum
delay, and an output is guaranteed only to hold until the mean clock
arrival plus the minimum delay.

================ ============================ ======== ===== ================= ==============
Interface        Peer                         Clock    Edge  Budget (in, out)  Hold (in, out)
================ ============================ ======== ===== ================= ==============
Accumulate 0, 1  the two multiply pipes       ``clk``  west  0.40 ns           0
Writeback        writeback requester          ``clk``  east  0.45 ns           0
Row output       general register file        ``clk``  east  0.45 ns           0
APB              SoC APB bus                  ``pclk`` north 5.0 ns            0
Clock, reset     SoC clock and reset          none     north asynchronous      none
Test             scan controller              both     north 5.0 ns in shift   0
================ ============================ ======== ===== ================= ==============

A hold budget of 0 costs the block hold buffers behind its inputs, most of
them on the accumulate inputs into the skid buffers (1,740 at the clock
step of run C11). A parent that can guarantee a later minimum arrival can
have the block rebuilt with a smaller count. The bank partition has its
own budgets toward the top, with a hold budget of 30 ps on its operation
inputs (Geoduck-ARF Specification, section 6.2), which concern only a
parent that places the bank itself.

The block's constraints assume a ``BUFx4_ASAP7_75t_L`` driver on every input,
a load of 5 fF on each port timed on ``clk`` and 10 fF on each APB and test
port. Each output timed on ``clk`` comes from a register. The parent must meet the following
conditions.

* The multiply pipes align their products to the weight ``2^FP_SCALE`` of the
  CONFIG register (Geoduck-ARF Interface Specification, section 2.2).
* The APB master supports wait states, because each access waits for
  ``pready``.
* Software clears a region before its first use, because the accumulators
  have no reset.
* ``scan_en`` and ``test_mode`` are held at 0 in functional operation.

3 Pins
======

The pins lie on three edges, as given in the following table. The south edge
has no pins. Spans are those of the placement, from the die's southwest
corner.

========= ======================= ============ ======= ==============================
Edge      Span (um)               Layers       Pins    Interfaces
========= ======================= ============ ======= ==============================
west      y 75 to 179             M4, M6       1,064   ``acc0_*``, ``acc1_*``
east      y 75 to 179             M4, M6       287     ``wbreq_*``, ``wbrow_*``
north     x 150 to 160            M5, M7       127     APB, clocks, resets, scan
========= ======================= ============ ======= ==============================

``clk`` and ``pclk`` are on M7 near the middle of the north span. The LEF
abstract gives the place and layer of each pin.

4 Clocks and Resets
===================

The clocks and resets are given in the following table.

=========== ============= ============================= ===========================
Port        Kind          Requirement                   Minimum low time
=========== ============= ============================= ===========================
``clk``     clock         1.000 ns, 10.0 ns in shift
``pclk``    clock         10.0 ns, asynchronous to clk
``rst_n``   reset, low    asynchronous, clk running     8 ``clk`` cycles
``presetn`` reset, low    asynchronous, pclk running    4 ``pclk`` cycles
=========== ============= ============================= ===========================

Each reset may be asserted and released at any time, and either alone is
allowed. It is synchronized inside the block by two stages and acts two to
three edges later. While the core is in reset, ``acc0_ready``, ``acc1_ready``,
``wbreq_ready`` and ``wbrow_valid`` are 0. While the APB bus side is in reset,
``pready`` is 0. A core reset loses rows not yet transferred and stops a clear
in progress (Geoduck-ARF Interface Specification, section 7).

The Liberty model gives the timing of each port from its clock pin, including
the block's insertion delay.

5 Power
=======

The block has one supply, ``VDD``, and one ground, ``VSS``. It is fed at the
parent's bump sites on M9, 50 um apart for each rail. The parent gives the
bump coordinates, which the block's sign-off run takes as the power sources.
The block uses M2 to M7 for signals and M7 to M9 for power, and the parent
routes nothing over it.

The static IR drop inside the block is at most 3% of the supply on each rail,
measured from the bump sites. The analysis takes 2.0 mW for each
``fakeregfile_128x64``, 0.8 mW for each ``fakeregfile_32x46`` and 3.0 mW for
each ``fakeram7_64x256``, 95.6 mW of macro power in all. At idle the
standard-cell power is at most 15% of its value under the sustained workload.

6 Scan and Test Mode
====================

Every register is a scan register, and ASAP7's scan flops have no
asynchronous reset. The block has 20 scan chains on ``scan_in[19:0]`` and
``scan_out[19:0]``, as given in the following table. A chain never changes
clock. The scan flop has only an inverted output, so each register inverts
the shifted data, and a chain of odd length delivers it inverted. The
netlist gives each chain's order.

=================== ============ ===========================
Chains              Clock        Registers
=================== ============ ===========================
0 to 2              ``clk``      top
3                   ``pclk``     top, APB bus side
4 to 19             ``clk``      four chains in each bank
=================== ============ ===========================

In shift mode the parent holds ``scan_en`` and ``test_mode`` at 1 and runs
``clk`` and ``pclk`` at 10 ns. ``test_mode`` opens every clock gate and
bypasses both reset synchronizers, so ``rst_n`` and ``presetn`` act directly
in test. The scan ports are timed against a budget of 5.0 ns in shift mode.
In functional mode both pins are held at 0.

7 Hand-off Views
================

``make signoff`` builds both levels from a clean checkout with the installed
tools, and ``make handoff`` then writes the hand-off views into
``build/handoff``. The views are listed in the following table, and none of
them is kept in the repository. ``NAME`` is ``geoduck_arf`` or ``arf_bank``.

============================== =================================================
File                           Contents
============================== =================================================
``NAME.gds``                   the sign-off GDS, the top with the four banks
``NAME.lef``                   abstract with pins, obstructions and supply pins
``NAME_CORNER.lib``            timing model at the slow, typical and fast
                               corners, each written in a session of its own
``NAME.v``                     final netlist with the scan chains
``NAME_CORNER.spef``           the sign-off extraction, one rule set for all
                               three corners
``NAME_MODE_CORNER.sdc``       constraints of modes func and shift at each
                               corner, with the port budgets as numbers
============================== =================================================

The timing models are written without port drivers, so that no arc carries
the driving cell's delay. Every arc that passes through one of the three
memories rests on their typical-only view and is an estimate. The port
budgets of the constraints count from the mean clock arrival at the final
layout, which differs between corners, so each corner has its own file.
The bank's budgets, the flat timing reports and the measured latency and
idle power are given in the Geoduck-ARF Specification and the run records.

8 Known Limits
==============

* The three memories are the kit's fake macros with a typical timing view
  only. They carry a 10% derate at all corners, and the timing and power
  figures that rest on them are estimates.
* ``WB_CONVERTERS`` is set at the first synthesis. With the default of 4 a
  row leaves every second cycle.
* A clear stalls both accumulate ports for up to 128 cycles, and APB writes
  wait while it runs. Each port takes one accumulate in the last four cycles
  of the walk (Geoduck-ARF Interface Specification, section 5).
* The FP32 conversion gives no subnormal, infinite or NaN result, because
  ``FP_SCALE`` is limited to -64 to 63.
* The latency at the ports from a writeback request to its first row is given
  for information only and is not part of the interface.
* The bank's views carry the 30 ps minimum input delay on ``op_*`` and
  ``rst_n``, so the top's register-launched arrival at those pins must stay
  at least 30 ps after the bank's mean clock arrival at FF. In the build of
  commit ``3949e8e`` the earliest arrives 35.7 ps after it
  (``u_bank0/op_addend[371]``).
* The register file models are plain behavioural models, and a parent
  simulation that reuses them needs no package. The bank clock gate rule is
  checked by ``make check-gate-rules``, with probes in ``tests/gate_rules``
  bound to ``arf_bank`` and to the register file modules. The lane port,
  operand and copy gates and the return gate are not checked by it.
* The build of commit ``3949e8e`` (sign-off runs S42 and S43) is
  signed off at both levels, with flat timing and every own check passing.
* At a release only the design's own bench counts toward the bank's mutants.
  The top-level testbench alone catches 13 of the bank's 20 control
  mutants in sign-off run S42, against the release bar of 14. The survivors change no top output
  (Geoduck-ARF Verification Notes, section 4).
