=====================================
Geoduck-ARF Interface Specification
=====================================

1 Overview
==========

Geoduck-ARF holds the accumulators of one GPU execution unit. Two multiply
pipes send accumulate requests, a strided writeback returns converted rows to
the general register file, and an APB port holds the configuration. Every
behaviour that can be seen at the ports of ``geoduck_arf`` is defined here,
together with the ports of the bank partition ``arf_bank``.

The design has two clocks. ``clk`` runs at 1.000 GHz and clocks everything
except the APB block. ``pclk`` runs at 100 MHz and is asynchronous to ``clk``.
All ports sample and launch on the rising edge of their clock.

2 Accumulator State
===================

2.1 Regions
-----------

Each of the eight lanes holds two arrays of accumulators. The following table
gives their sizes.

=========== ======= ============ ======================================
Region      Indices Word (bits)  Arithmetic
=========== ======= ============ ======================================
wide        512     64           two's complement, wraps modulo 2^64
integer     128     46           two's complement, wraps modulo 2^46
=========== ======= ============ ======================================

Index ``i`` is held in bank ``i[1:0]`` at row ``i[8:2]``. The wide region uses
rows 0 to 127 of each bank and the integer region rows 0 to 31.

2.2 Number formats
------------------

A wide accumulator is a signed fixed-point number. Bit 0 weighs
``2^FP_SCALE``, where ``FP_SCALE`` is a signed field of the CONFIG register
(section 6.2) with a reset value of -32, so an accumulator that holds
``0x0000_0001_0000_0000`` reads back as 1.0 after reset. The multiply pipes
align their products to the same weight. ``FP_SCALE`` is used only by the
writeback conversion and does not change the add.

The integer accumulator is specified as 33 bits. Each 46-bit word holds the
accumulator sign-extended by 13 guard bits, and the add is made on all 46
bits. A sum that leaves the 33-bit range is therefore kept exactly, and the
INT32 conversion saturates the true sum. The word wraps only beyond
``+/-2^45``, which needs more than 5 x 10^8 adds of the largest INT8
dot-product sum (65,536, four products of -128 x -128).

Accumulators have no reset. Their contents are undefined at power-up and are
kept through both resets, with the exceptions given in section 7. Software
clears a region before its first use.

3 Accumulate Ports
==================

3.1 Signals
-----------

The two ports ``acc0_`` and ``acc1_`` are identical. The signals of ``acc0_``
are listed in the following table.

=================== ===== ====== =================================================
Port                Dir   Width  Description
=================== ===== ====== =================================================
``acc0_valid``      in    1      request present
``acc0_ready``      out   1      request can be accepted, driven from registers
``acc0_index``      in    9      accumulator index
``acc0_mode``       in    1      0: wide region, 1: integer region
``acc0_mask``       in    8      bit ``l`` set: lane ``l`` is updated
``acc0_addend``     in    512    lane ``l`` addend at ``[64l+63:64l]``
=================== ===== ====== =================================================

A request is accepted at a rising edge of ``clk`` where ``acc0_valid`` and
``acc0_ready`` are both 1. ``acc0_valid`` may rise while ``acc0_ready`` is 0.
The payload is sampled only at the accepting edge. A request that has been
presented may be withdrawn, because the port holds no request until it is
accepted.

3.2 Operation
-------------

For each lane ``l`` whose mask bit is 1, an accepted request updates the
accumulator as follows.

=========== =================================================================
Mode        Update of lane ``l``
=========== =================================================================
wide (0)    ``W[index][l] = (W[index][l] + addend_l) mod 2^64``
integer (1) ``I[index][l] = (I[index][l] + addend_l[45:0]) mod 2^46``
=========== =================================================================

Bits 63 to 46 of an integer addend are ignored. The pipes send the sign
extension there.

A request whose index lies outside the bounds of its region (section 3.3)
changes no accumulator. It is still accepted, and it sets
``STATUS.ACC_OUT_OF_BOUNDS``. A request with an all-zero mask is accepted and
changes nothing.

3.3 Region bounds
-----------------

An index ``i`` is in bounds for a region when ``LOWER <= i <= UPPER``, with
the bounds of that region from WIDE_BOUNDS or INT_BOUNDS (section 6). The
compare is unsigned on 9 bits, and the 7-bit integer bounds are zero-extended,
so every integer index of 128 or more is out of bounds. When ``LOWER`` is
greater than ``UPPER``, no index is in bounds.

3.4 Throughput
--------------

Each port is accepted once per cycle as long as its requests go to a bank that
neither the other port, a writeback read nor a clear uses in that cycle.
Back-to-back adds to one index sustain one add per cycle per lane. When both
ports send every cycle to the same bank, the bank alternates between them
(round robin), so each port is accepted every second cycle. A port is never
starved.

4 Writeback
===========

4.1 Request signals
-------------------

A writeback request is given on the following signals.

=================== ===== ====== =================================================
Port                Dir   Width  Description
=================== ===== ====== =================================================
``wbreq_valid``     in    1      request present
``wbreq_ready``     out   1      request can be accepted, driven from registers
``wbreq_base``      in    9      first index
``wbreq_stride``    in    9      index step
``wbreq_count``     in    7      number of rows, 0 means 128
``wbreq_mode``      in    1      0: wide region to FP32, 1: integer region to INT32
=================== ===== ====== =================================================

The handshake is the same as at the accumulate ports. The sequencer holds one
request in progress and one waiting, so ``wbreq_ready`` is 1 whenever no
request is waiting, whether the sequencer is idle or busy with one request.

4.2 Row signals
---------------

Converted rows leave on the following signals.

=================== ===== ====== =================================================
Port                Dir   Width  Description
=================== ===== ====== =================================================
``wbrow_valid``     out   1      row present, driven from a register
``wbrow_ready``     in    1      the register file takes the row
``wbrow_data``      out   256    lane ``l`` result at ``[32l+31:32l]``
``wbrow_last``      out   1      this is the last row of its request
=================== ===== ====== =================================================

A row is transferred at a rising edge where ``wbrow_valid`` and
``wbrow_ready`` are both 1. Once ``wbrow_valid`` is 1 it stays 1, with
``wbrow_data`` and ``wbrow_last`` unchanged, until the row is transferred.

4.3 Operation
-------------

Row ``k`` of a request (``k = 0 .. N-1``, with ``N`` the count) reads index
``i_k = (wbreq_base + k * wbreq_stride) mod 512`` and converts all eight lanes
of it. Rows leave in order, and requests in the order they were accepted. The
last row of each request has ``wbrow_last`` set.

The conversion of each lane is given in the following table.

=========== =================================================================
Mode        Result of lane ``l``
=========== =================================================================
wide (0)    FP32 of ``W[i_k][l] * 2^FP_SCALE``, rounded by ``ROUND_MODE``
integer (1) ``I[i_k][l]`` saturated to the range -2^31 to 2^31-1
=========== =================================================================

The FP32 conversion follows IEEE 754 binary32. A zero accumulator gives
``0x0000_0000``. Any other value is normalised and rounded to 24 significant
bits by one of the modes below. With ``FP_SCALE`` limited to -64 to +63 every
result is a normal number, so no subnormal, infinity or NaN is produced.

=========== ====== ================================================
ROUND_MODE  Name   Rounding
=========== ====== ================================================
0           RNE    to nearest, ties to even (reset value)
1           RTZ    toward zero
2           RDN    toward minus infinity
3           RUP    toward plus infinity
=========== ====== ================================================

A row whose index is out of bounds for the request's region (section 3.3) is
sent as all zeros with the correct ``wbrow_last``, and sets
``STATUS.WB_OUT_OF_BOUNDS`` when it is read from its bank, before it leaves.

4.4 Rate and buffering
----------------------

With ``wbrow_ready`` held at 1, rows leave one every ``ceil(8 /
WB_CONVERTERS)`` cycles once the first row has left, and a request accepted
while another is in progress continues the same cadence without a gap. With
``WB_CONVERTERS`` = 4 this is one row every two cycles, so any 1,000 steady
cycles carry exactly 500 rows. The cadence holds while the accumulates
accepted before each request go to indices that its rows do not read.

A row waits for the accumulates accepted before its request to its own index
(section 5, O4), and its bank takes them between the reads. When both ports
add in every cycle to the one index that back-to-back one-row requests read,
rows leave one every 3 cycles (333 in 1,000 cycles with 4 converters), and
two-row requests whose first row reads that index give 444 rows in 1,000
cycles.

While ``wbrow_ready`` is 0, converted rows wait in the staging queue (128
rows) and in the output stage (two rows), and reads stop once 128 rows have
been read from the banks but not yet taken from the queue. After
``wbrow_ready`` has been 0, the rows that wait can leave one per cycle.

The latency from the request handshake to the write of the first converted
row into the staging queue is 8 cycles for the farthest bank with no
contention. At the ports, the first ``wbrow_valid`` follows the handshake by
a few more cycles. This figure is given for information and is not part of
the interface.

5 Ordering
==========

Requests meet on one index or one bank in the cases below. For each, the
outcome is given, or the order is stated to be free. An edge is a rising edge
of ``clk``.

=== ================================================ =========================================================
#   Case                                             Outcome
=== ================================================ =========================================================
O1  two accumulates to one index from one port,      applied in order of acceptance. From the two ports the
    different edges                                  order is free, and a writeback sees them as in O4 and O5
O2  both ports to one index at the same edge         both applied; addition commutes, so the order is free
O3  both ports to one bank at the same edge          both accepted in turn by round robin; each applied once
O4  accumulates accepted before a writeback request  every one accepted at an earlier edge than the request
                                                     is included in every row of that request that reads its
                                                     index
O5  accumulates accepted at or after the edge of a   free: each row includes, for each port, some leading part
    writeback request                                (possibly none) of that port's later requests to its index
O6  writeback read and accumulate in one bank        the read is granted first; the accumulate waits one cycle
O7  accumulate and clear                             accepted before the access phase of the CLEAR write
                                                     begins: cleared. Accepted after ``pready`` of that write:
                                                     kept. In between: free
O8  writeback and clear                              rows of requests accepted after ``pready`` of the CLEAR
                                                     write read cleared values. Rows of earlier requests may
                                                     read an index before or after it is cleared
O9  CONFIG or bounds write and traffic               the new value takes effect at one edge between the start
                                                     of the access phase and ``pready``. Rows converted and
                                                     requests checked in that window may see either value
O10 a write while a clear runs                       the write waits (``pready`` low) until the clear has
                                                     finished, so a clear always uses the bounds in force when
                                                     its CLEAR write was made
O11 a second CLEAR write while a clear runs          waits as in O10, then runs in full
=== ================================================ =========================================================

From the edge at which the core takes a CLEAR command, the accumulate ports
accept nothing until the last four cycles of its walk, one cycle for each row.
In those four cycles each port accepts one accumulate, which is granted after
the walk. No accumulate or writeback read is granted while the walk runs.
A clear therefore stalls both accumulate ports for up to 128 cycles. The walk
starts once the accumulates accepted before the command have been granted.
Each cycle of that drain beyond the third, spent behind writeback reads or on
four accumulates to one bank, adds a cycle to the stall.

6 APB Registers
===============

6.1 Access
----------

The APB port follows AMBA APB with wait states. ``paddr[11:2]`` selects the
register and ``paddr[1:0]`` is ignored. Every register is held on ``clk``, so
every access is carried to the core and back, and ``pready`` rises some
``pclk`` cycles after the access phase begins. Reads are answered while a
clear runs. Writes wait until it has finished (O10). An access to an address
that is not in the map completes with ``pslverr`` = 1, writes nothing and
reads 0. ``pslverr`` is 0 for every mapped address.

The APB signals are listed in the following table.

=============== ===== ====== ======================================
Port            Dir   Width  Description
=============== ===== ====== ======================================
``psel``        in    1      select
``penable``     in    1      access phase
``pwrite``      in    1      1: write
``paddr``       in    12     byte address
``pwdata``      in    32     write data
``prdata``      out   32     read data, valid with ``pready``
``pready``      out   1      access complete
``pslverr``     out   1      error, valid with ``pready``
=============== ===== ====== ======================================

6.2 Register map
----------------

The registers are listed in the following table. Fields not listed read 0 and
ignore writes.

======== ============= ====== ======== =============================================================
Offset   Register      Bits   Reset    Field
======== ============= ====== ======== =============================================================
0x000    CONFIG        1:0    0        ``ROUND_MODE`` (section 4.3)
0x000    CONFIG        14:8   0x60     ``FP_SCALE``, signed weight exponent of wide bit 0 (-32)
0x004    WIDE_BOUNDS   8:0    0        ``LOWER``
0x004    WIDE_BOUNDS   24:16  511      ``UPPER``
0x008    INT_BOUNDS    6:0    0        ``LOWER``
0x008    INT_BOUNDS    22:16  127      ``UPPER``
0x00C    CLEAR         0      0        write: start a clear, 0 wide region, 1 integer region; reads 0
0x010    STATUS        0      0        ``CLEAR_BUSY``, read only
0x010    STATUS        8      0        ``ACC_OUT_OF_BOUNDS``, sticky, write 1 to clear
0x010    STATUS        9      0        ``WB_OUT_OF_BOUNDS``, sticky, write 1 to clear
======== ============= ====== ======== =============================================================

6.3 Clear
---------

A write to CLEAR sets every accumulator of the selected region whose index is
in bounds to zero, in all lanes and all banks. The clear starts once the
accumulates accepted before the command reached the core have been applied.
It walks one row of every bank per cycle from ``LOWER[8:2]`` to
``UPPER[8:2]``, so a full wide region takes 128 cycles. A CLEAR with ``LOWER`` greater than
``UPPER`` clears nothing and completes at once. The CLEAR write itself
completes once the walk has started. ``STATUS.CLEAR_BUSY`` reads 1 from the time the CLEAR command reaches the
core until the walk has finished. Every write waits while it is 1, including
writes to STATUS and to unmapped addresses.

7 Resets
========

7.1 Reset signals
-----------------

Both resets are active low and may be asserted and released at any time. The
following table gives their minimum lengths.

=========== ======== ====================== ================================
Reset       Clock    Minimum low time       Clears
=========== ======== ====================== ================================
``rst_n``   ``clk``  8 ``clk`` cycles       everything on ``clk``
``presetn`` ``pclk`` 4 ``pclk`` cycles      the APB block
=========== ======== ====================== ================================

The clock of each reset must run while it is low. Each reset passes through a
two-stage synchronizer in its own domain, so it acts two to three edges after
it falls and is released two to three edges after it rises. With
``test_mode`` = 1 the synchronizers are bypassed.

7.2 Core reset alone
--------------------

While the core is in reset, ``acc0_ready``, ``acc1_ready`` and
``wbreq_ready`` are 0 and ``wbrow_valid`` is 0. These ready outputs fall no
later than the fourth edge after ``rst_n`` falls, and rise no earlier than the
edge at which all four banks and the top have left reset, at most 8 edges after
``rst_n`` rises. A CLEAR that the core takes before then stalls ``acc0_ready``
and ``acc1_ready`` as in section 5, so they may rise later. No port accepts a
transfer while the logic behind it is in reset.

A core reset empties the accumulate skid buffers, the bank pipelines, the
writeback sequencer and the staging queue. Accumulates accepted from 8 cycles
before ``rst_n`` falls until the ready outputs fall may or may not be applied,
each one to all its lanes or to none. Rows not yet transferred are lost. A
clear in progress stops, leaving any part of its region cleared, possibly
none. CONFIG, the bounds and STATUS return to their reset values. Every other
accumulator keeps its value.

An APB access that the core has not yet performed when it is reset waits
until the core has left reset and is then performed once, with the registers
as they are then. A CLEAR that has not started is performed in the same way,
with the bounds in force after the reset. An access that the core had already
performed completes normally and is not performed again. A write made shortly
before a core reset may therefore be undone by the reset, and a read may
return the value from before it. Software that resets the core alone
configures and clears again before use.

7.3 APB reset alone
-------------------

While the APB block is in reset, ``pready`` is 0 and no access is answered. An
access in progress is abandoned. If the core had already performed it, its
effect remains, otherwise it has none. A master that still holds ``psel``
after the reset ends has its access answered as a new one. The core's registers and all traffic
on ``clk`` are not affected.

7.4 Both resets
---------------

When both resets overlap, each domain behaves as in 7.2 and 7.3. They may be
released in either order.

At power-up no register holds a known value, so the APB block's request to
the core may start at 1. Both resets must therefore be asserted at power-up,
and ``rst_n`` must stay low until ``presetn`` has been low for at least 6
``pclk`` cycles. The APB block has then cleared its request before the core
leaves reset, and no access is performed that no master made.

8 Test Ports
============

The test ports are listed in the following table. In functional operation
``scan_en`` and ``test_mode`` are 0.

=============== ===== ====== =================================================
Port            Dir   Width  Description
=============== ===== ====== =================================================
``scan_en``     in    1      1: scan registers shift
``test_mode``   in    1      1: clock gates open, reset synchronizers bypassed
``scan_in``     in    20     chain inputs
``scan_out``    out   20     chain outputs
=============== ===== ====== =================================================

Chains 0 to 2 are on ``clk`` and chain 3 on ``pclk``. Chains ``4b+4`` to
``4b+7`` pass through bank ``b``.

9 Bank Partition Ports
======================

The bank partition ``arf_bank`` is placed four times. Its ports are listed in
the following table. The top's arbiter sends a bank at most one operation per
cycle, so the bank has no ready output.

=================== ===== ====== =================================================
Port                Dir   Width  Description
=================== ===== ====== =================================================
``clk``             in    1      core clock
``rst_n``           in    1      synchronous reset from the top, active low
``op_valid``        in    1      operation present
``op_kind``         in    2      0: add, 1: clear, 2: read, 3: no operation
``op_region``       in    1      0: wide, 1: integer
``op_row``          in    7      row; the integer region uses ``[4:0]``
``op_mask``         in    8      lanes written by an add
``op_addend``       in    512    lane addends
``ret_valid``       out   1      ``ret_data`` holds a new read result
``ret_data``        out   512    read result, lane ``l`` at ``[64l+63:64l]``
``scan_en``         in    1      scan shift
``test_mode``       in    1      test mode
``scan_in``         in    4      chain inputs
``scan_out``        out   4      chain outputs
=================== ===== ====== =================================================

An operation taken at edge E1 reads its row at E2, produces its result at E3
and writes it at E4. A read returns at E3 on ``ret_data`` with ``ret_valid``
high for one cycle, and ``ret_data`` holds its value until the next read. An
integer result is returned sign-extended to 64 bits. A clear writes zeros to
every lane. Operations are applied in the order they are taken, and a read or
add always sees every earlier operation on its row. ``op_mask`` and
``op_addend`` are ignored by a clear and a read, ``op_row[6:5]`` by the
integer region, and bits 63 to 46 of each integer addend by the add.

The bank registers ``rst_n`` once more at its port and acts on it one edge
after it samples it low. An operation is completed, in all lanes, if it was
taken at least two edges before that first low sample, and is dropped in all
lanes otherwise. ``ret_valid`` is 0 during reset and ``ret_data`` is undefined
after a reset until the first read. The first operation is taken at the
second edge that samples ``rst_n`` high.
