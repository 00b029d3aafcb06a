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

R3   Two or three converters were allowed.      high     ``WB_CONVERTERS`` is chosen between 2 and  cell count at the first synthesis,
     Three give a row every 3 cycles (333 per            4, and only 4 meets the latency of 8 with  ``writeback_rows_per_kcycle`` in
     1,000) and two give one every 4 (250),              the two-stage converter. The locked        ``+test=workload``, latency script
     which also puts the staging write past              row-rate goal follows the value chosen,
     edge 8.                                             500 for 4 (section 5.2).

R4   An accumulate accepted at edge 10 waits in medium   At the writeback handshake the sequencer   ``+test=acc_vs_wb``,
     a full skid buffer. A writeback of the              records the skid entries ahead of the      ``+test=wb_cadence``
     same index accepted at edge 11 reads at             request, and each read waits while one of
     edge 12, ahead of the accumulate, and               them holds the row's index (section 5.6).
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

4 Hold Recovery Revision
========================

The revision for release 1.1 removes the hold buffers that the design does
not need: it gives the bank's operation inputs a hold budget from the top
and orders the scan chains by clock branch (Geoduck-ARF Specification,
sections 6.2 and 6.3). Its plan was reviewed twice in the same way before
the work. A first version, which clocked the operation path's registers
about 30 ps ahead of each level's mean, failed cases H1 to H5 and was
dropped. The second version failed H6 to H10 and was fixed as the table
says. Rows H11 to H14 were found while the revision was built. The
findings are listed in the following table.

==== ========================================== ======== ========================================== ==================================
#    Failing case                               Severity Fix                                        Covered by
==== ========================================== ======== ========================================== ==================================
H1   The bank's worst setup path runs from      high     No lead. The gates and port registers      bank sign-off, setup at SS
     ``op_valid`` to a lane's port gate enable           keep their arrival.
     (+20.5 ps, S23). A 30 ps lead on the
     gates leaves about -9.5 ps, because the
     550 ps input budget counts from the mean.

H2   The skid entries are 2,136 of the top's    high     No lead. The top's skid-path hold buffers  top sign-off, hold in both modes
     3,869 registers, so moving them moves the           stay as the cost of the external hold
     mean: a 30 ps shift leaves a 13 ps lead             budget of 0.
     and ``wbreq_base[5]`` to
     ``waiting_base[5]`` (+6.0 ps, shift, SS)
     reads about -10.6 ps.

H3   The lead could not come from the tree      medium   Dropped with the lead.                     none needed
     builder's delay chains, which sit on the
     sequencer's branch at the top.

H4   Hold need moves to paths that leave an     high     Dropped with the lead. No register's       bank sign-off, hold at FF; flat
     early register: 512 one-gate paths from             clock arrival changes.                     hold
     ``addend_b0`` to ``addend_b1``, the
     register files' read pins and the scan
     links out of the group.

H5   The 50 ps port-register rule binds at SS,  medium   Dropped with the lead.                     sign-off clock check, every corner
     and a group's own spread is about 21 ps,
     so a group centred 30 ps early puts its
     earliest register about 51 ps early.

H6   The plan put 2,954 of a bank's 3,020       high     The classes are reported by the driver at  ``make report-hold-buffers`` by
     buffers on its inputs. Traced to their              the root of each chain, and the scan links class, before and after
     drivers, 1,853 start at ``op_*`` or                 get their own fix, chains ordered by clock
     ``rst_n``, 12 at ``scan_in`` and 1,155 at           branch.
     a register's ``QN``. No input budget
     reaches the scan links.

H7   Drawn from flat hold into ``u_bank0``      high     The budget comes from register-launched    ``scripts/report_bank_inputs.tcl``
     (+29.5 ps), the budget would rest on a              paths only, and ``scan_in`` keeps 0.       on release 1.0; flat hold at FF
     ``scan_in`` port wired straight to the
     bank.

H8   A smaller clock-step margin sends repair   high     Margins stay at 12 ps.                     top clock step and ECO rounds,
     into the routed ECO rounds, where R27's                                                        hold buffers by stage
     first round cost 23.3 ps of setup.

H9   A pad on a bank's branch after the         medium   The budget is set at or below the          top sign-off setup at SS; flat
     crossbar select also lies on that pin's             smallest register-launched arrival, so     setup into each bank
     latest path (one buffer is 19 to 25 ps              that the top pads nothing for it.
     at SS, setup into ``u_bank1`` +17.0 ps).

H10  The bank's sign-off configuration gives    medium   The configuration's default port entry     bank sign-off, sdc check in both
     ``op_*`` and ``rst_n`` a minimum of 0 in            carries 30 ps with its reason, and         modes
     both modes, so a larger SDC minimum                 ``scan_in`` keeps 0 by its own entry.
     fails its sdc check.

H11  The plan's budget of about 53 ps took the  high     The budget follows the measured arrival,   ``scripts/report_bank_inputs.tcl``
     flat slack of ``op_addend[354]`` (+61.7             31.9 ps at ``u_bank0/op_addend[322]``,     on release 1.0
     ps) less the bank's own slack of                    and is 30 ps.
     ``op_addend[305]`` (+8.7 ps). Per pin the
     earliest arrival is 31.9 ps after the
     bank's mean, and 53 ps would have made
     the bank's view optimistic by 8.9 ps on
     ``u_bank0/op_addend[322]``.

H12  With ``test_mode`` high the stock clock    high     The own checks read Liberty copies         flat timing and clock slew on
     gate views lose their only rise arc, so             without the gates' arc conditions, and a   release 1.0 again; the guard seen
     the project's shift-mode flat timing                session stops on a register without a      failing on the stock libraries
     timed 224 of the top's 9,131 endpoints              clock arrival.
     and passed.

H13  The ECO repair timed the nets it made      high     The repair sets the placement estimate     replay of R27's first round (E4);
     with no wire, so two hold buffers on                and reads the SPEF over it, so that the    the top's ECO rounds in R29 and
     ``wbreq_count[0]`` cost 27 ps of setup in           nets it makes get an estimate.             R31
     its view and 88 ps routed (R27).

H14  The ``clk`` port net kept only the tree's  medium   The top's clock port nets get a rule of    own clock slew check on R29 and
     one free track, and 3.64 fF of coupling             their own with two free tracks on each     R31
     from ``prdata[15]`` took the port buffer            side.
     to 62.5 ps (R23).
==== ========================================== ======== ========================================== ==================================

5 Outline Recovery Revision
===========================

The revision for release 1.2 resizes the bank's core to 52% of release
1.1's final cells, taps and macros, and the top's outline follows the banks
(Geoduck-ARF Specification, sections 7.1 and 7.6). Its plan was reviewed in
the same way before the work. The findings are listed in the following
table.

==== ========================================== ======== ========================================== ==================================
#    Failing case                               Severity Fix                                        Covered by
==== ========================================== ======== ========================================== ==================================
O1   The 30 ps budget was to be checked after   high     Arrivals at every ``op_*`` and ``rst_n``   bank input report at R36's clock
     the top's clock step only, and on the               pin of the four placements, at FF in both  step (32.3 ps) and routed (33.5 ps),
     operation pins only. Routing moved the              modes, are read after the clock step and   both modes; flat hold at FF +6.2 ps
     top's hold by 15 to 21 ps in R27, and               again on the routed, extracted top, and
     ``rst_n`` comes from the free-running               the report fails below the budget.
     reset pipeline.

O2   The fallback padded a short pin at the     high     No pad after the select. A short arrival   budget held on R36 (33.5 ps), so no
     top, which puts the pad after the                   lowers the budget to it, the bank is       pad and no second bank closure; top
     crossbar select on the pin's latest path            closed again before the top is routed,     setup at SS +10.0 ps (S31), flat
     (19 to 25 ps a buffer at SS, setup into             and the core is sized from that            setup into the banks +8.3 ps
     ``u_bank1`` +17.0 ps). Buffers given                closure's cells.
     back to the bank instead add up to about
     129 um2 and move it past 52% within 0.5
     point.

O3   An 81-site width cut moves the mirrored    medium   The width cut is 80 sites, a multiple of   S31: DRC and LVS passed; detailed
     east banks by 8.748 um, 182.25 M5                   4, so the east banks move by 8.64 um.      routing 0 violations (R36)
     pitches, so their pins land 12 nm off the
     top's tracks and each blocks two.

O4   The plan gave the pin span as 68 um, and   medium   One span, 80 um as built. The width        top placement trial P9: the east
     the bank uses 80 um. With a width cut the           option's placed top shows whether the      span ends 15.4 um short of the
     two spans and the channel need 169.8 um             band ends keep their room, and the span    staging buffers, the skid buffers
     across a band middle 8.64 um shorter.               is narrowed toward 66 um only if not.      start at x 54.6 um; placed setup
                                                                                                    +42.2 ps; span kept
==== ========================================== ======== ========================================== ==================================
