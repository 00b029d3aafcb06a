=========================================
Bounds Compares Moved Off the Port Inputs
=========================================

1 Cause
=======

Run P3 placed the top with two paths that started at a raw port input and
went through a region-bounds compare into a register, after the 400 ps
accumulate and 450 ps writeback-request input budgets. Synthesis maps each
9-bit compare as a ripple of seven or eight MAJx2 gates. The setup repair of
P4 closed them at +2.9 ps, which the clock tree would not leave.

======================================================== =========== ===========
Path                                                     P3 (ps)     P4 (ps)
======================================================== =========== ===========
``wbreq_mode`` to ``u_wb_sequencer.current_in_bounds``   -73.2       met
``acc1_mode`` to ``u_skid1.entry0[528]``                 -32.1       +2.9
======================================================== =========== ===========

2 Fix
=====

The skid buffers now store the raw request and compare the head entry
against the bounds in force. An out-of-bounds head is sent to its bank as an
add with no lane set, so the grant and the addend select keep their register
starts and only the lane mask waits for the compare. The writeback sequencer
compares the registered row index in the cycle the row is read and no longer
compares ``wbreq_base`` at the port. An out-of-bounds row is read from its
bank and returned as zeros, as before. Neither change moves a figure at the
ports: the first row still reaches the staging queue at edge 8, and the
workload run still prints 2000 accumulates and 500 rows per 1,000 cycles.
An out-of-bounds accumulate or row now takes its bank for one cycle.

3 Result
========

Run P5 is the top placed on the same bank views. The figures before and after
are given in the following table.

==================================== =========== ===========
Figure                               P4          P5
==================================== =========== ===========
Setup WNS / TNS (ps)                 +2.9 / 0    +42.8 / 0
Worst path from ``acc*`` ports (ps)  +2.9        +311.7
Worst path into the banks (ps)       +142.2      +51.6
Synthesis cells                      22,139      22,199
Placed cells                         24,944      24,798
==================================== =========== ===========

The worst path of P5 runs from ``wbrow_ready`` through the staging queue's
read launch into the sequencer's read permission::

     450.0  450.0 ^ input external delay
      33.9  483.9 ^ wbrow_ready (in)
      ...
     111.8  838.7 ^ _36022_/Y (AND4x1_ASAP7_75t_R)
      22.5  898.9 ^ u_wb_sequencer.read_allowed$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
             941.6   data required time
              42.8   slack (MET)

The next paths are the new head compares into ``op_mask`` of the banks, at
+51.6 to +56.0 ps. Both groups are the first to watch once the clock tree is
built. The bench passes all 12 runs, and the mutation check catches 28 of 30
and 19 of 20 mutants.
