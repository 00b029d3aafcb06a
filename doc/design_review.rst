===========================
Geoduck-ARF Design Review
===========================

1 Scope
=======

The specification was reviewed before design work, against the requirements
and the specification alone. The review worked concrete cases through the
design step by step and recomputed its budgets: area and pin counts against
the floorplan, timing budgets across the boundary and the corners, the clock
and power plans, and the design's own hazards. Only faults that could be shown
with a failing case were kept. Each was then fixed in the design, and no
target was relaxed. Rows R1 to R11 come from this review, and rows S1 to S3
from a second review of the specification.

2 Findings
==========

Section numbers refer to the Geoduck-ARF Specification. Every row is
closed by the test or run named in its last column, and each of them was
run again in the ``make signoff`` of commit ``1f2defd`` (runs R26, R27, S23
and S24). R1 and R3 are closed by the latency script (8 cycles for every
bank, counts 1 and 64, both modes) and by the sign-off bench on both routed
levels (500 rows per 1,000 cycles with four converters). R6 and R7 are
closed by the top's placement and routing in R27, and R8 by the sdc check
of S23 and S24. R9 was open until run S10, when the top's
grid dropped 1.65% against its 2.25% share; S24 reads 1.665% on VDD and
1.605% on VSS. The findings are listed in the following table.

==== ========================================== ======== ========================================== ==================================
Row  Failing case                               Severity Fix                                        Covered by
==== ========================================== ======== ========================================== ==================================
R1   The latency limit was placed at the        high     The latency is measured at the staging     latency script at the staging
     staging write, which the testbench cannot           write by the project's latency script      write, farthest bank, counts 1 and
     see. At the ports the first row appears             (section 5.2). The testbench prints the    64
     later, and behind the former whole-buffer           port latency for information, with no
     swap a 64-row request showed it only near           bound.
     edge 135, so a bound at the ports could be
     neither met nor checked.

R2   With a whole-buffer swap the output ran 64 high     One 128-row queue with even rows in one    ``+test=workload`` with row
     rows and then idled for 64 cycles. A                buffer and odd rows in the other, drained  windows at several phases,
     1,000-cycle window held 488 to 512 rows             while it fills. Back-to-back requests      ``+test=backpressure``
     depending on its phase, against a bound of          leave no gap (section 5.3).
     500.

R3   Two or three converters were allowed.      high     ``WB_CONVERTERS`` is chosen between 4 and  cell count at the first synthesis,
     Three give a row every 3 cycles (333 per            8, the useful values that meet the latency ``writeback_rows_per_kcycle`` in
     1,000) and two give one every 4 (250),              of 8 with the two-stage converter. The     ``+test=workload``, latency script
     which also puts the staging write past              locked row-rate goal follows the value
     edge 8.                                             chosen, 500 for 4 (section 5.2).

R4   An accumulate accepted at edge 10 waits in medium   At the writeback handshake the sequencer   ``+test=acc_vs_wb``
     a full skid buffer. A writeback of the              records the occupied skid entries, and its
     same index accepted at edge 11 reads at             first read waits until they have been
     edge 12, ahead of the accumulate, and               granted (section 5.6).
     misses it.

R5   B2 held both the add result and the read   medium   A dedicated 512-bit return register,       ``+test=acc_vs_wb``
     return. An accumulate granted in the slot           loaded only by reads, and a one-beat
     after a read overwrote the second beat of           return (section 5.2).
     a two-beat return.

R6   The two staging buffers (33.25 x 46.8 um)  high     The band is 100 um high with the buffers   top trial placement,
     did not fit the 72 x 75 um east end of the          stacked at its east end, pins facing west. ``scripts/check_floorplan``
     band, neither stacked (93.6 um high) nor            The die becomes 310 x 258 um and each bank
     side by side (521 pins into a 5.5 um gap).          149 x 79 um, later cut to 310 x 254 um
                                                         and 149 x 73 um (section 7.1).

R7   With the bank ports on the inner 90 um of  medium   The bank ports sit on the inner 80 um,     ``scripts/check_floorplan`` (pin
     the port edge, the mirrored east banks put          on M3 alone, every second track at most,   span), top placement and global
     22 um of pins and selects over the staging          and end 19 um short of the staging         route
     region.                                             buffers (sections 7.3 and 7.4).

R8   The staging buffers also have only a       medium   A 10% derate on all three macros, and      ``signoff run --early``, sdc check
     typical view, but only the regfiles were            figures that rest on them are marked as
     derated, so the constraints failed the              estimates (section 4).
     sign-off derate rule on the buffers.

R9   The macro rows draw about 3 W/mm2. An      medium   Bumps modelled as pad-shaped source        top IR run with macro power (run
     estimate scaled from measured grids put             points, M8 and M9 at their widest straps   S6: 6.20%; trials I1 to I4; run
     the top's drop near 2.6% against a share            over the die, M7 every 2.16 um over the    S10: 1.65%, met)
     of 2.0%, with the bank's own drop near              banks, and the shares re-split to 0.75%
     0.2%.                                               in the bank and 2.25% at the top
                                                         (section 8).

R10  The core reset reached the skid buffers at medium   Each ready is its register ANDed with a    ``+test=reset_core``,
     edge t+2 while ``acc0_ready`` was still 1,          registered run flag, which falls with the  ``+test=reset_both``
     and a handshake at t+3 was lost. Ready              synchronized reset and rises after the
     also rose one cycle before the banks left           banks have left reset (section 3.3).
     reset.

R11  A clock-gated register with a synchronous  medium   Every clock gate's enable includes the     four-state reset simulation,
     reset, such as a region bound, saw no               reset of its domain, and the data          reset-value readback in
     clock edge during reset and kept its                registers without reset are listed         ``+test=reset_core`` and
     power-up value.                                     (sections 3.3 and 3.4).                    ``+test=reset_apb``

S1   The weight of bit 0 of the 64-bit window   high     The ``FP_SCALE`` field of CONFIG sets the  ``+test=convert``
     was undefined. If the reference model and           weight, with a reset value of -32 and a
     the multiply pipes assume different                 range of -64 to 63, so no result is
     weights, every FP32 result is wrong by a            subnormal or infinite (section 2.1).
     power of two.

S2   APB could change the bounds or issue a     medium   Every APB write waits while a clear runs.  ``+test=clear``
     second CLEAR while a clear walked. A walk           A clear uses the bounds in force at its
     near row 30 that meets a new upper bound            CLEAR write, and a second CLEAR runs in
     of row 15 stops early and leaves its last           full after it (section 5.4).
     rows uncleared.

S3   Overflow of the 33-bit integer add was     high     The add is made on 46 bits, with 13 guard  ``+test=convert``
     undefined, and a plain 33-bit add made the          bits that hold the sign extension, so the
     INT32 saturation pick the wrong sign for a          saturation sees the true sum (section
     sum past 2^32.                                      2.2).
==== ========================================== ======== ========================================== ==================================

3 Checked and Found Sound
=========================

The review also worked the following cases through and found no fault.

* The forward select covers exactly the two writes that a read misses.
* A two-entry skid buffer with a registered ready sustains one handshake per
  cycle.
* The outline, the bank fit, the pin counts and the band track use add up.
* The add and forward loop fits 1 ns at the slow corner with the macro derate.
