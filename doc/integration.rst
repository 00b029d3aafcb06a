==============================
Geoduck-ARF Integration Notes
==============================

1 Block
=======

Geoduck-ARF is the accumulator register file of one GPU execution unit. It is
delivered as one hard block of 310.08 um by 253.80 um in ASAP7, which contains
four placed copies of the hardened bank ``arf_bank``. The core logic runs on
``clk`` at 1.0 GHz and the APB bus side on ``pclk`` at 100 MHz. Its behaviour at
the ports is defined in the Geoduck-ARF Interface Specification, and its design
in the Geoduck-ARF Specification.

2 Connections
=============

The block's interfaces and their peers are listed in the following table. The
budget is the share of the cycle that the parent may use on its side of each
port, in both directions, counted from the mean clock arrival.

================ ============================ ======== ===== =================
Interface        Peer                         Clock    Edge  Budget (in, out)
================ ============================ ======== ===== =================
Accumulate 0, 1  the two multiply pipes       ``clk``  west  0.40 ns
Writeback        writeback requester          ``clk``  east  0.45 ns
Row output       general register file        ``clk``  east  0.45 ns
APB              SoC APB bus                  ``pclk`` north 5.0 ns
Clock, reset     SoC clock and reset          none     north asynchronous
Test             scan controller              both     north 5.0 ns in shift
================ ============================ ======== ===== =================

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
has no pins.

========= ======================= ======= =====================================
Edge      Span (um)               Pins    Interfaces
========= ======================= ======= =====================================
west      y 77 to 182             1,064   ``acc0_*``, ``acc1_*``
east      y 77 to 182             287     ``wbreq_*``, ``wbrow_*``
north     x 150 to 160            127     APB, clocks, resets, scan
========= ======================= ======= =====================================

The LEF abstract gives the place and layer of each pin.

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

6 Hand-off Views
================

The Makefile builds the hand-off views from a clean checkout with the
installed tools. They are listed in the following table. None of them is kept
in the repository.

======================== =========================================================
View                     Contents
======================== =========================================================
GDS                      the block with the four banks
LEF                      abstract of the block, and of ``arf_bank``
Liberty                  timing model of the block at the slow and fast corners
Netlist                  Verilog netlist of both levels
SPEF                     extracted parasitics of both levels
SDC                      constraints for modes func and shift
Budgets                  the port budgets of ``arf_bank``
Reports                  flat timing across both levels, writeback latency,
                         idle power
======================== =========================================================

7 Known Limits
==============

* The three memories are the kit's fake macros with a typical timing view
  only. They carry a 10% derate at all corners, and the timing and power
  figures that rest on them are estimates.
* ``WB_CONVERTERS`` is set at the first synthesis. With the default of 4 a
  row leaves every second cycle.
* A clear stalls both accumulate ports for up to 128 cycles, and APB writes
  wait while it runs.
* The FP32 conversion gives no subnormal, infinite or NaN result, because
  ``FP_SCALE`` is limited to -64 to 63.
* The latency at the ports from a writeback request to its first row is given
  for information only and is not part of the interface.
* The block is not signed off until one full run passes at both levels. The
  measured figures, and any target still missed, are reported with the
  hand-off views.
