==================================
Bank Clock Tree with the Own Step
==================================

1 Step
======

The clock step of each level is ORFS's tree builder with three pieces of
the project's own around it (``flow/lib/clock_prepare.tcl``,
``flow/lib/clock_tree.tcl`` and ``flow/arf_bank/clock.tcl``):

* Before the tree, the 32 register-file clock pins are taken off ``clk`` and
  the clock wires are estimated on M5.
* After the tree, a buffer at the ``clk`` port takes the port's loads, the
  register files are hung back on the ungated tree behind two buffers each,
  clock buffers whose loads see more than 50 ps at the slow corner are
  upsized, the SDC is read again with ``clock_tree_built`` set, and setup
  and hold are repaired.

The runs below were made on the same placement (run P6). C1 to C3 stopped
or were stopped in the step and are not used further.

2 Runs
======

The following table gives what each try changed and what it measured. Hold
is at the fast corner before repair, with the flow's free scan enable.

==== ================================== ================= ================ =======================
Run  Register files hung on             Macro hold (ps)   Hold buffers     Outcome
==== ================================== ================= ================ =======================
C1   nearest clock gate's net, one      -67.3             3,401            stopped, RSZ-0060
     BUFx4 at the macro pins
C2   own lane's result gate's net, one  +6.6 (21 misses)  3,118            met, but clock slew
     BUFx12 at the macro pins                                              133 ps at SS
C3   as C2, the buffer beside the net's -84.9             not run          stopped by hand
     driver
C4   root tree net 40 ps ahead of the   no miss           2,909            met: +26.0 ps setup,
     registers' mean, two BUFx12                                           +8.4 ps hold (placed)
==== ================================== ================= ================ =======================

3 Findings
==========

In C1 the nearest gate's net lay deep in a chain of the builder's delay
buffers, and a BUFx4 drove the two 25 fF clock pins of a register file in
99 ps at SS, so the macros were clocked 130 ps after the lane registers::

    251.42 source latency g_lane[5].u_lane.result_b2[19]$_DFF_P_/CLK ^
   -381.17 target latency g_lane[5].u_lane.u_wide.u_macro/wclk ^

C2 met timing, but the long wire from the gate's net to the buffer at the
macro loaded that net: the slew at ``clkmacro_*/A`` read 133 ps at SS and
122 ps at TT, and at four lane gates' ``CLK`` pins up to 108 ps at SS. The
same reading showed 114 ps at the root buffer's input, which ORFS places
near the registers' centre, 70 um from the clock pin.

C3 moved the buffer to the driver, and its output wire to the macro then
took 116 ps at FF with a 263 ps slew. Macros need a short wire on their
clock pins, so C4 gives each two buffers, one beside the driver and one at
the pins, and picks the tap by time instead of by place.

The remaining hold repair is at the port inputs and the scan inputs, whose
minimum input delay is zero from the registers' mean arrival while the port
registers of the gated branches are clocked up to 50 ps after the mean. The
2,909 hold buffers add 4.6% of cell area. Moving the port gates' branches
ahead of the mean would save most of them, and is left for a later pass.
