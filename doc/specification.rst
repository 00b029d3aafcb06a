=========================
Geoduck-ARF Specification
=========================

1 Design
========

Geoduck-ARF is the accumulator register file of one GPU execution unit, built
in ASAP7 for 1.0 GHz. Each of the unit's eight lanes keeps wide accumulators
beside its general registers, and multiply-add chains run in them without
intermediate rounding. Two multiply pipes send accumulate requests on the west
edge. A crossbar routes each request to one of four banks, interleaved by
index, and the bank adds eight 64-bit lane addends into its accumulators. A
strided writeback reads accumulators back through a return crossbar, rounds
them to FP32 or saturates them to INT32, and sends 256-bit rows to the general
register file on the east edge. An APB port on its own 100 MHz clock holds the
region bounds, the number format, the rounding mode and the clear command.

Everything seen at the ports and registers is defined in the Geoduck-ARF
Interface Specification. Where it is more specific than this document, it
applies.

1.1 Levels
----------

The design is built in two levels. The bank partition ``arf_bank`` is hardened
once and placed four times. The top ``geoduck_arf`` contains the accumulate
skid buffers, the arbiter and crossbar, the writeback sequencer, the return
crossbar, the converters, the staging queue, the row output, the clear walker,
the APB block and the reset controller. The instances are listed in the
following table.

============ =============== ============ ===========
Instance     Module          Place        Orientation
============ =============== ============ ===========
(top)        ``geoduck_arf`` die          R0
``u_bank0``  ``arf_bank``    northwest    R0
``u_bank1``  ``arf_bank``    northeast    MY
``u_bank2``  ``arf_bank``    southwest    MX
``u_bank3``  ``arf_bank``    southeast    R180
============ =============== ============ ===========

Index ``i`` is held in bank ``i[1:0]`` at row ``i[8:2]``. Consecutive indices
therefore fall in different banks, and two requests to different banks proceed
in the same cycle.

1.2 Performance
---------------

The sustained rates of the design are given in the following table.

=============================== =================================================
Operation                       Rate
=============================== =================================================
Accumulate, both ports          2 per cycle to different banks (16 lane-adds)
Chain to one accumulator        1 add per cycle per lane
Writeback rows                  1 every ``ceil(8 / WB_CONVERTERS)`` cycles
Writeback latency               8 cycles to the staging write (section 5.2)
Clear                           1 row of every bank per cycle
=============================== =================================================

2 Accumulator Arithmetic
========================

2.1 Wide region
---------------

A wide accumulator is a 64-bit two's complement fixed-point number. Bit 0
weighs ``2^FP_SCALE``, where ``FP_SCALE`` is a 7-bit signed field of the CONFIG
register (Geoduck-ARF Interface Specification, section 6.2) with a reset value
of -32. The multiply pipes align their BF16 products to the same weight before
they send them. ``FP_SCALE`` is used only by the writeback conversion, and the
add is a plain 64-bit add that wraps.

The range of ``FP_SCALE`` is -64 to 63. The smallest nonzero magnitude is then
``2^-64`` and the largest is ``2^63 * 2^63 = 2^126``, both inside the normal
range of FP32 (``2^-126`` to just below ``2^128``). Rounding up from the
largest value still gives a finite number. No result is subnormal or infinite,
and the converter has no path for either.

2.2 Integer region
------------------

The integer accumulator is specified as 33 bits. It is held in a 46-bit word in
which the 13 bits above the accumulator are guard bits that hold its sign
extension, and the add is made on all 46 bits. A sum that leaves the 33-bit
range is kept, and the INT32 saturation at writeback sees the true sum.
A plain 33-bit add would wrap a sum past ``2^32`` to a negative value, and the
saturation would then return ``-2^31`` where ``2^31-1`` is due. Only bits 45 to
0 of an integer addend are used. The bank returns an integer value
sign-extended to 64 bits, and the converter saturates that 64-bit value, which
gives the same result.

3 Clocks, Resets and Modes
==========================

3.1 Clocks
----------

The design has two clocks, listed in the following table.

======== ========== ================================== =====================================
Clock    Period     Source                             Domain
======== ========== ================================== =====================================
``clk``  1.000 ns   8,000 MT/s data rate divided by 8  everything except the APB bus side
``pclk`` 10.0 ns    APB bus clock, asynchronous        APB bus interface and its synchronizers
======== ========== ================================== =====================================

The core clock is one eighth of the LPDDR5X data rate because the SoC runs the
shader fabric in lockstep with the memory controller. Every APB register is
held on ``clk`` (section 5.5), and only the bus interface runs on ``pclk``.

3.2 Modes
---------

Two modes are timed. Their settings are given in the following table.

========= ============ ============= ========== ==========
Mode      ``scan_en``  ``test_mode`` ``clk``    ``pclk``
========= ============ ============= ========== ==========
func      0            0             1.000 ns   10.0 ns
shift     1            1             10.0 ns    10.0 ns
========= ============ ============= ========== ==========

Every register is a scan register, and every clock gate takes ``test_mode`` on
its test enable. In shift mode all gates are open and both reset synchronizers
are bypassed. Each clock domain has separate scan chains (section 6.3), and no
chain changes clock.

3.3 Resets
----------

ASAP7 scan flops have no asynchronous reset, and each register that needs a
reset uses a synchronous one. ``rst_n`` resets the core and ``presetn`` resets
the APB bus side. The reset path of each domain is given in the following
table.

===================== ================================= ==========================
Stage                 Core (``rst_n``)                  APB bus side (``presetn``)
===================== ================================= ==========================
Synchronizer          two stages on ``clk``             two stages on ``pclk``
Top reset register    one stage, drives top and banks   none
Bank port register    one stage in each bank            none
Run flag              gates every ready output          gates ``pready``
===================== ================================= ==========================

Both synchronizers are bypassed when ``test_mode`` is 1. The core run flag
falls in the first cycle that the synchronized reset is asserted and rises
only after the banks have left reset. Each of ``acc0_ready``, ``acc1_ready``
and ``wbreq_ready`` is a register ANDed with the run flag, and
``wbrow_valid`` is held at 0 while the flag is low. No port therefore accepts
a transfer while the logic behind it is in reset. Each clock gate's enable
includes the reset of its domain, because a synchronous reset needs clock
edges.

The minimum reset lengths, and what a reset of one domain alone does to the
other domain and to a transfer between them, are given in the Geoduck-ARF
Interface Specification, section 7. At the minimum of 8 ``clk`` cycles the
synchronized core reset is held for at least 7 edges. The top's reset register
and the bank's port register delay it by one and two edges but do not shorten
it, so the top and the banks are in reset together for at least 6 edges,
against the one edge that a synchronous reset needs. At the minimum of 4
``pclk`` cycles the APB bus side sees at least 3 edges of reset. In the
Geoduck-ARF Interface Specification the APB bus side is called the APB block.

3.4 Registers without reset
---------------------------

Registers that hold only data qualified by a valid bit carry no reset. They
are listed below by unit. Valid bits, handshake state, queue pointers and
occupancy counts, configuration fields, status bits and the run flags are
reset.

* skid buffers: the payload of each entry (index, mode, mask, addend)
* bank: the operation fields, addends and forward selects of B0 and B1, the
  results of B2 and B3, the region and row of B2, and the return register
* clear walker: the current and end rows, the region and the bank mask of a
  walk
* writeback sequencer: the index, stride, rows left and mode of the request in
  progress and of the waiting one
* return path: the centre return register and the tags that travel with a row
  (mode, rounding mode, ``FP_SCALE``, last flag, out-of-bounds flag)
* converters and row assembly: the data and tag registers of each stage
* staging queue: the last flag of each row and the selected buffer of the
  pending row
* row output: ``wbrow_data``
* APB block: the address, write flag and write data on both sides of the
  crossing, and the read data and error flag
* macros: their contents

The four-state reset simulation (section 11.3) checks that no control output
is unknown after reset.

4 Memories
==========

All memories are ASAP7 fake macros behind wrappers. Each has a behavioural
model written for the project, because the platform ships none with the right
ports. The macros are listed in the following table.

======================== =================================== ======== ====== ===============
Macro                    Use                                 Per bank At top Size (um)
======================== =================================== ======== ====== ===============
``fakeregfile_128x64``   wide region, one per lane, 1R1W     8        0      8.36 x 33.60
``fakeregfile_32x46``    integer region, one per lane, 1R1W  8        0      6.08 x 16.80
``fakeram7_64x256``      writeback staging, single port      0        2      33.25 x 46.80
======================== =================================== ======== ====== ===============

The design holds 64 regfiles in the banks and 2 staging buffers at the top, 66
macros in all. The wide region holds 512 indices per lane (4 banks of 128
rows) and the integer region 128 (4 banks of 32 rows). A regfile read at the
same edge as a write to the same row returns the old word.

All three macros have only a typical timing view. They carry a 10% derate at
all corners, and figures that rest on them are marked as estimates. Their
clock-to-output is 218 ps before derate and 240 ps after. Their pins lie on M4
along one vertical edge, and each macro is placed with its pin edge facing the
logic that uses it.

5 Pipelines
===========

5.1 Accumulate
--------------

An accumulate takes the steps given in the following table. Edge E0 is the
handshake at the accumulate port.

==== ====== ====================== ==============================================
Edge Level  Register               Work in the cycle before the edge
==== ====== ====================== ==============================================
E0   top    port skid buffer       handshake, request stored
E1   bank   B0 port register       bank arbitration, crossbar select, wire to the
                                   bank pins
E2   bank   macro read, B1         row address to the regfile, forward compares
E3   bank   B2 result              read data, forward select, 64-bit or 46-bit add
E4   bank   macro write, B3 copy   result to the regfile write port
==== ====== ====================== ==============================================

Each port has a two-entry skid buffer, and ``acc0_ready`` and ``acc1_ready``
come from registers. The arbiter grants each bank one operation per cycle, in
the order clear, writeback read, then the two ports in round robin.

An accumulator takes an add every cycle. A read at E2 misses the writes of the
two requests just ahead of it on the same row. The forward select picks among
the regfile data, B2 (the request one ahead, not yet written) and B3 (the
request two ahead, written at the same edge as this read). The index compares
are made one stage early and registered with the request. The loop from B2
through the select and the adder back to B2 then holds only a 4:1 data select
and the 64-bit adder. No added stage can break this loop. The adder is a
parallel-prefix adder placed next to its result register.

The cycle before E3 is the critical one. Its budget at the slow corner is given
in the following table.

================================================= ==========
Item                                              Time (ps)
================================================= ==========
Clock period                                      1,000
Setup uncertainty                                 -30
Regfile clock-to-output, 218 ps with 10% derate   -240
Left for forward select, adder, setup and skew    730
================================================= ==========

B2 and B3 are ordinary flops whose outputs settle long before the regfile data,
so the regfile path sets the budget. The remaining cells carry the 5% late
derate, and the 730 ps holds about 695 ps of cell delay before derate.

5.2 Writeback
-------------

A writeback takes the steps given in the following table, at the farthest bank
and with no contention. The request enters on the east edge, and the farthest
banks are the two west ones.

==== ====== ========================== ==========================================
Edge Level  Register                   Work in the cycle before the edge
==== ====== ========================== ==========================================
E0   top    writeback request          handshake
E1   bank   B0 port register           first index, bank arbitration, wire to the
                                       bank
E2   bank   macro read                 row address to the regfile
E3   bank   return register            read data and forward select
E4   top    centre return register     return crossbar, 512 bits
E5   top    converter stage 1          lanes 0 to 3
E6   top    converter stage 2          lanes 0 to 3, and stage 1 of lanes 4 to 7
E7   top    converter stage 2          lanes 4 to 7
E8   top    staging write              the full 256-bit row
==== ====== ========================== ==========================================

Accumulates leave the 512-bit return bus quiet, because the bank's return
register is loaded only by reads. Each converter is pipelined in two stages, and the
latency from the request handshake to the staging write of the first full row
is 8 against a limit of 8. The staging write is inside the top, and the
project's latency script observes it there. The testbench sees only the ports
and prints the handshake-to-first-``wbrow_valid`` latency for information.

``WB_CONVERTERS`` is the sizing parameter, with a default of 4. Converter ``c``
of beat ``k`` converts lane ``k * WB_CONVERTERS + c``, and a row takes
``ceil(8 / WB_CONVERTERS)`` beats. The last beat leaves stage 2 at edge
``E6 + beats - 1`` and the row is written one edge later. The latency is
therefore ``6 + ceil(8 / WB_CONVERTERS)``. The following table gives the result for each
useful value.

============== ===== ================ ============= ========= ==========
Converters     Beats Row every (cyc)  Rows per 1000 Latency   Meets 8
============== ===== ================ ============= ========= ==========
1              8     8                125           14        no
2              4     4                250           10        no
3              3     3                333           9         no
4              2     2                500           8         yes
============== ===== ================ ============= ========= ==========

The accepted range is two to four converters. With the two-stage converter
only 4 meets the latency limit, and a single-stage converter would be needed
to make 3 meet it. Values above 4 lie outside the accepted range. The locked
row-rate goal follows the value chosen (500 rows per 1,000 cycles for 4).

5.3 Staging queue
-----------------

The two staging buffers form one 128-row queue in which even rows go to one
buffer and odd rows to the other. A request of up to 128 rows fits the queue
whole. With 4 converters a row is written every 2 cycles, alternating between
the buffers, which gives each buffer one write in 4 cycles. The output reads a
row every 2 cycles in the same alternation, which gives each buffer one read
in 4 cycles. Each single-port buffer is busy in 2 cycles out of 4, and rows
drain while the queue fills. A write has priority over a read of the same
buffer.

Rows leave on ``wbrow_*`` through a registered output stage. With
``wbrow_ready`` held at 1, any 1,000 steady cycles carry exactly 500 rows. The
sequencer issues a read only when the queue has room for its row, counting the
rows still in the pipeline (up to 4 at one row every 2 cycles over a latency of
8). It starts a waiting request right after the last read of the one before,
and back-to-back requests leave no gap in the output.

5.4 Clear
---------

A CLEAR write raises a request to the clear walker. From the edge at which
the walker takes it, both accumulate ports accept nothing. The walker waits
until the accumulates that occupy the skid buffers after that edge have been
granted, latches the bounds of the selected region and starts. It walks the
rows from ``LOWER[8:2]`` to ``UPPER[8:2]`` (``[6:2]`` for the integer
region), one row of every bank per cycle, and sends each bank a clear
operation for the row when the index ``row * 4 + bank`` is in bounds. A full
wide region takes 128 cycles and a full integer region 32. No accumulate or
writeback read is granted while the walk runs.

The skid buffers' ready registers open again for the walk's last four
cycles, and in those cycles each port takes one accumulate. That accumulate
waits at most three cycles of walk and is then granted behind at most two
reads and the other port, as in any busy cycle, so a core reset loses it
only inside the window of the Geoduck-ARF Interface Specification, section
7.2. An accumulate never waits in a skid buffer through a whole walk.
A clear therefore stalls both accumulate ports for up to 128 cycles. With one
port offering in every cycle the stall is 126 cycles, and each cycle of drain
beyond the third adds one.

Every APB write waits while a clear runs. A clear therefore uses the bounds in
force when its CLEAR write was made, and a second CLEAR write waits and then
runs in full. APB reads are answered during a clear.

5.5 APB block
-------------

Every APB register is held on ``clk``, and each access crosses between the
clocks by one four-phase handshake. The bus side holds the address, write flag
and write data in ``pclk`` registers and raises a request level. The request
passes a two-stage synchronizer into ``clk``, where the access is performed
once per rising request. The read data and error flag are held in ``clk``
registers, and an acknowledge level passes a two-stage synchronizer back into
``pclk``. ``pready`` is asserted in the access phase when the acknowledge has
returned, ANDed with the bus side's run flag. The request and acknowledge then
fall in turn before the next access.

The data is sampled on the far side only after the synchronized request or
acknowledge has been seen, and it is held stable until the handshake falls. The
request takes two to three ``clk`` edges to cross and the acknowledge two to
three ``pclk`` edges. The core side thus adds less than one ``pclk`` cycle to
an access. A write is held off while a clear is requested or running, and a CLEAR
write is acknowledged only once the walk has started.

5.6 Ordering
------------

The outcome of each case where two requests meet on one index or one bank is
given in the Geoduck-ARF Interface Specification, section 5. The design meets
those rules by the following mechanisms.

* At a writeback handshake the sequencer records how many entries of each
  skid buffer are ahead of the request. These are the oldest entries, and the
  count falls as each port pops. Before each read the row's index and region
  are compared with those entries, and the read waits only while one of them
  holds the same index. A writeback therefore sees every accumulate accepted
  at an earlier edge, and accumulates to other indices cost it nothing.
* A writeback read has priority over an accumulate in its bank, and the bank
  applies operations in the order it takes them, with full forwarding.
* A clear waits for the skid entries occupied after its request's edge,
  closes both accumulate ports until the last four cycles of its walk, and
  holds off accumulates, writeback reads and APB writes while it runs.

6 Interfaces
============

6.1 Top ports
-------------

The top's ports are grouped by interface, and all ports of one interface carry
that interface's budget in both directions. The interfaces are listed
in the following table. Their signals are defined in the Geoduck-ARF Interface
Specification, sections 3, 4, 6, 7 and 8.

============== ================================================== ======== ======= ================
Interface      Ports                                              Clock    Edge    Budget (in, out)
============== ================================================== ======== ======= ================
Accumulate     ``acc0_*``, ``acc1_*``                             ``clk``  west    0.40 ns
Writeback      ``wbreq_*``                                        ``clk``  east    0.45 ns
Row output     ``wbrow_*``                                        ``clk``  east    0.45 ns
APB            ``psel``, ``penable``, ``pwrite``, ``paddr``,      ``pclk`` north   5.0 ns
               ``pwdata``, ``prdata``, ``pready``, ``pslverr``
Clock, reset   ``clk``, ``rst_n``, ``pclk``, ``presetn``                   north   asynchronous
Test           ``scan_en``, ``test_mode``, ``scan_in``,           both     north   5.0 ns in shift
               ``scan_out``
============== ================================================== ======== ======= ================

The budget is the share of the cycle taken outside the block. Inside the block
an accumulate input has ``1000 - 400 - 30 = 570`` ps, less setup, to reach its
skid register, and a writeback or row port has 520 ps. Each output on ``clk``
is driven from a register, through no more than the AND with the run flag.

6.2 Bank boundary
-----------------

The bank's ports are defined in the Geoduck-ARF Interface Specification,
section 9. The bank has no ready output, because the top's arbiter never sends
a bank more than one operation per cycle. Both operation and return paths cross
the boundary in one cycle, and the first budget splits each such path as
given in the following table.

============================ ========= ================================================
Path                         Share     Contents
============================ ========= ================================================
``op_*``, top side           0.55 ns   skid or sequencer register, arbitration,
                                       crossbar select, wire to the bank pins
``op_*``, bank side          0.45 ns   pin to the B0 port register, setup, uncertainty
``ret_*``, bank side         0.45 ns   return register, wire to the bank pins
``ret_*``, top side          0.55 ns   wire to the centre, return select, setup,
                                       uncertainty
============================ ========= ================================================

The bank's share holds only a register and the wire across its 28 um port
strip, while the top's holds the arbitration or return select and up to about
200 um of wire. In the bank's constraints the ``op_*`` inputs get an input
delay of 550 ps and the ``ret_*`` outputs an output delay of 550 ps. Both
levels count their shares from the mean clock arrival at their port
registers, so the clock tree of each level must keep its port registers near
that mean (section 9).

The bank's timing view gives each input one setup and one hold value, not a
table over the input edge. The top therefore holds the transition at every
bank data input within 100 ps at every corner, which the view states as the
pin's max_transition, and the slow view's setup values are taken at a 100 ps
edge. The other views take hold at a sharp edge, which is the safe side for
hold. Before this budget, the bank inputs of run R7 saw a median edge of
125 ps and a worst of 431 ps at SS, and flat timing read setup 60 ps worse
than the top on the views.

The bank's budgets are given in the following table, the same for all four
placements and, for the minimum delay, both modes. Each input is driven by a
``BUFx4_ASAP7_75t_L`` in the bank's own constraints.

=================== ============== ============== ========= ================ ===================
Ports               Top's share    Bank's share   Minimum   Input transition Load
                                                  delay
=================== ============== ============== ========= ================ ===================
``op_*``            0.55 ns        0.45 ns        30 ps     at most 100 ps   none
``rst_n``           0.55 ns        0.45 ns        30 ps     none             none
``scan_in``         0.55 ns,       0.45 ns        0         none             none
                    5.0 ns shift
``ret_*``           0.55 ns        0.45 ns        0         none             5 fF, 10 fF shift
=================== ============== ============== ========= ================ ===================

The minimum delay is the hold budget that the top guarantees at the bank's
pins, counted like the setup share from the bank's mean clock arrival. The
top drives ``op_*`` and ``rst_n`` from its own registers only (the skid
buffers, the writeback sequencer and the reset synchronizer), through the
arbitration and the crossbar select. On release 1.0 the earliest such
arrival was 31.9 ps after the bank's mean at FF (``u_bank0/op_addend[322]``
from ``u_skid0.entry0[322]``, the same in both modes), and 66.1, 42.5 and
70.3 ps at ``u_bank1`` to ``u_bank3``. The budget of 30 ps is that figure
rounded down, so that the top pads none of these paths for the bank. The
bank's shortest operation paths are padded only up to it, and its timing
views carry the result as their hold values. ``scan_in`` comes straight
from the top's ports, whose minimum delay is 0, and keeps 0. The bank's
outputs keep a minimum of 0, since the top's return select starts at
them.

The worst slack measured flat at each bank's boundary in runs R26 and R27
(``make flat-timing`` in the ``make signoff`` of commit ``1f2defd``,
functional mode, setup at SS and hold at FF) is given in the following
table. It counts every path through the bank's pins. The hold-in figures
of ``u_bank0``, ``u_bank1`` and ``u_bank3`` start at the top's ``scan_in``
ports, which are wired straight to the banks, and the paths launched by top
registers read +61.7 ps at worst.

========== ============= ============== ============= ==============
Bank       Setup in      Setup out      Hold in       Hold out
========== ============= ============== ============= ==============
u_bank0    +44.0 ps      +74.3 ps       +29.5 ps      +61.8 ps
u_bank1    +17.0 ps      +170.1 ps      +32.6 ps      +49.2 ps
u_bank2    +32.3 ps      +175.5 ps      +69.7 ps      +21.3 ps
u_bank3    +12.6 ps      +280.1 ps      +71.4 ps      +11.5 ps
========== ============= ============== ============= ==============

One set of bank constraints must hold in all four placements, because the bank
has one abstract and one timing model. Mirroring leaves the bank's internal paths
unchanged, and its pins and clock pin face the die centre in all four
orientations. The top's worst paths are about equally long in both directions.
Accumulate requests leave the skid buffers at the west end for the east banks,
and writeback reads leave the sequencer at the east end for the west banks,
each about 150 um along the band and 50 um across it. The split is checked at
the top's trial placement of all four instances. If it moves, it moves as one
value for all four, never per instance.

Hold across the boundary is checked at the fast corner with 8 ps uncertainty,
by the top on the bank's fast view and by flat timing. The bank's registers
switch with the top's (section 9). The top must not pad a bank's operation
pin after the crossbar select, since that pad would lie on the pin's latest
path as well, and setup into ``u_bank1`` has little to spare. A later layout
whose earliest arrival falls below the budget therefore lowers the budget to
that arrival, rounded down, and the bank is closed again with it before the
top is routed. ``make report-bank-inputs-cts`` reads the arrivals after the
top's clock step and ``make report-bank-inputs`` on the routed top, and both
fail below the budget.

6.3 Scan chains
---------------

The chains are assigned as given in the following table.

======================== ============ ========================
Chains                   Clock        Passes through
======================== ============ ========================
0 to 2                   ``clk``      top
3                        ``pclk``     top (APB bus side)
``4b+4`` to ``4b+7``     ``clk``      bank ``b``
======================== ============ ========================

Each bank has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``, and the top
has 20 chains in all. No chain ends on the first stage of a synchronizer.

A link between two registers of one clock leaf sees almost no skew, while
a link between clock gates sees the skew between their branches, up to
about 46 ps at FF in release 1.0, and needs hold buffers. The chains are
therefore ordered by clock branch. At placement the registers of a domain
are grouped by the clock gate above them (or none), each group is taken in
a serpentine over 5 um strips, and the groups follow each other by place.
Once the clock tree is built, each chain keeps its registers and is
reordered so that the registers of one leaf net follow each other, leaf by
leaf, inside that order of gates. A chain then crosses between gates only
at the ends of their groups, about 8 times in a bank chain, and between
leaves about 85 times in a bank chain of 661 registers.

7 Floorplan
===========

7.1 Outline
-----------

The die is a rectangle of 301.44 um by 253.80 um (1.19:1), 76,505 um2. A bank
sits in each corner, and a band about 108 um high runs across the middle. The outline
follows from the bank size, as given in the following table.

============ ==================================================== ==========
Dimension    Sum (um)                                             Total (um)
============ ==================================================== ==========
Width        1.08 + 144.72 (bank) + 9.81 + 144.72 (bank) + 1.11   301.44
Height       72.63 (bank) + 108.54 (band) + 72.63                 253.80
============ ==================================================== ==========

The core runs from x 1.08 to 300.36 and y 0.27 to 253.53. Its west and east
edges stand inside the die so that the core grid's straps end short of the
port pins. The two bank columns are 9.81 um apart, and that plain channel is
the only one, inside the limit of 12 um. The east banks stand up to 36 nm
inside the core's east edge (at x 155.61), where their mirrored M3 pins fall
on the top's M3 tracks. The band must hold the two staging buffers, which
stand one above the other (93.6 um) at its east end. The plan's bank was 79 um
high for 24,000 cells. The first synthesis gave about 15,300 cells, so the
bank's port strip was cut at trial placement to keep the bank near its
utilization target, and the band took the height that this freed. At RTL
freeze the bank lost nine more rows, so that the final layout fills 52% of
its core, and the die shrank by their height twice. Release 1.1 moved most
hold buffers out of the bank, and release 1.2 took 80 sites (4.32 um) off
the bank's width to fill 52% again, so the die is 8.64 um narrower. The cut
is a multiple of 4 sites because the mirrored east banks move by twice the
cut, and their M3 pins stay on the top's tracks only when that is a
multiple of 0.432 um. Its share of the lane channels was taken from trial
placements against a cut of 8 rows from the port strip (section 7.6).

7.2 Regions
-----------

The regions of the die are listed in the following table. Coordinates are in
um from the southwest corner.

================= ======================== ============================================
Region            Place (x, y)             Contents
================= ======================== ============================================
``u_bank0``       0-146, 181-254           port edge facing the band, R0
``u_bank1``       156-301, 181-254         port edge facing the band, MY
``u_bank2``       0-146, 0-73              port edge facing the band, MX
``u_bank3``       156-301, 0-73            port edge facing the band, R180
band west         0-80, 73-181             accumulate pins, skid buffers, arbiter
band middle       80-221, 73-181           crossbar spine, per-bank selects under each
                                           bank's pins, return crossbar, converters
band east         221-301, 73-181          staging buffers stacked with pins facing
                                           west, row output registers, writeback pins
north channel     146-156, 181-254         APB, clock, reset and scan pins, with the
                                           APB block at its south end
================= ======================== ============================================

7.3 Bank
--------

Each bank is 144.72 um by 72.63 um. Eight macro stacks stand along its outer edge.
Each stack is a 128x64 regfile above its lane's 32x46 regfile, in mirrored
pairs with pin edges facing a shared logic channel that holds the datapath of
two lanes. The 22 um strip along the port edge holds the port registers, the
return register and the control. The bank's dimensions add up as given in the
following table.

======================== =============================== ==========
Dimension                Sum (um)                        Total (um)
======================== =============================== ==========
Stack height             33.60 + 16.80                   50.40
Bank height              50.40 + 21.69 (port strip)      72.09 of 72.63
Pair width               8.36 + 19.46 (channel) + 8.36   36.18
Bank width               4 pairs of 36.18                144.72
======================== =============================== ==========

The bank's ports sit on M3 along the inner 80 um of the port edge. After
mirroring they face the die centre in all four places, at x 66 to 145 in the
west banks and x 156 to 236 in the east banks. The east span ends 15 um
short of the staging buffers, and the west span reaches 14 um into the band
west, whose accumulate entry lies along the west edge. The placed top of the
narrower bank kept the skid buffers and the staging end clear of the spans,
so the span stays at 80 um. The bank's clock pin sits on M3 at the inner corner of the port
edge.

7.4 Pins
--------

The pin count on each edge and the track use it needs are given in the
following table.

=================== ====== ==================== ========== ========
Pins                Count  Span                 Tracks     Use
=================== ====== ==================== ========== ========
Bank port edge      1,056  80 um, M3            2,222      48%
Top west edge       1,064  100 um, M4 and M6    3,645      29%
Top east edge       287    100 um, M4 and M6    3,645      8%
Top north edge      127    9.2 um, M5 and M7    336        38%
=================== ====== ==================== ========== ========

The pitches are 36 nm on M3, 48 nm on M4 and M5, and 64 nm on M6 and M7.

The bank's ports are on M3 alone. A bank mirrored in x keeps its pins on the
top's tracks only on one layer, because the M3 and M5 track offsets (9 nm
and 12 nm) give mirrored residues that no single position meets on both.
With pins on both layers, the router found no access point for one pin of
each mirrored bank at every position tried, so the east banks are placed for
M3 and every port uses it. Pins on neighbouring tracks left shorts at the
bank's edge, so the pins stand at least two tracks apart, which needs the
80 um span in place of the plan's 68 um.

7.5 Band routing
----------------

The busiest cut across the band lies just west of the centre. Both accumulate
requests (2 x 531 wires) cross it on their way to the east banks, and the
merged return of the two west banks (512 wires) crosses it on its way to the
centre return register. With control that is about 1,600 wires. The band's
100 um holds 2,083 M4 and 1,562 M6 tracks, 3,645 in all, and the cut uses 44%
of them.

7.6 Utilization
---------------

The bank's core is sized so that final utilization (cells, taps and macros
over the core) is 52%. The arithmetic is given in the following table, taking
the core as the bank outline.

============================================ ============
Item                                         Area (um2)
============================================ ============
Bank core, 144.72 x 72.09                    10,433
Macros, 8 x (8.36 x 33.60 + 6.08 x 16.80)    3,064
Cells, taps and macros at 52%                5,425
Left for cells and taps                      2,361
============================================ ============

The first synthesis gave about 15,300 cells. The first full pass ended at
5,593 um2 of cells, taps and macros in a core of 11,106 um2 (50.4%), and the
core was cut to 267 rows to bring that to 52%. Release 1.1 took 2,338 hold
buffers out of the bank, and its final layout used 5,424 um2 of a 10,744 um2
core (50.48%). Release 1.2 sized the core to 52% of that area. Eight rows
off the port strip (149.04 x 69.93 um) and 80 sites off the width
(144.72 x 72.09 um) were both placed. The narrower core gave the better
placed setup and the shorter global route, and it is the one built. The own
utilization check holds the final bank to 52% within half a point. Utilization at the top is what the outline
leaves, and it is reported, not set.

8 Power Grid
============

The layers of each level are given in the following table.

=============== ============== ================================== ===================
Level           Signal layers  Power                              Supply feed
=============== ============== ================================== ===================
``arf_bank``    M2 to M6       M1 rails, M5 and M6 straps         M6 straps as pins
``geoduck_arf`` M2 to M7       M7 macro grid over each bank,      bump sites on M9
                               M7, M8 and M9 straps over the die
=============== ============== ================================== ===================

M8 and M9 carry power only. The top is fed at the parent's bump sites on M9,
50 um apart for each rail (VDD from 25 um, VSS from 50 um in both
directions), given to the sign-off run as the power sources. Each bump is
modelled as source points 4 um apart along every strap of its rail under a
16 um pad.

The straps of each level are given in the following table. Pitches are
those of one rail, and the two rails' straps stand side by side.

=============== ===== ============ ========== ===========================
Level           Layer Width (um)   Pitch (um) Where
=============== ===== ============ ========== ===========================
``arf_bank``    M5    0.12         2.7        whole bank
``arf_bank``    M5    0.12         1.08       over each register file
``arf_bank``    M6    0.288        2.7        whole bank, supply pins
``geoduck_arf`` M5    0.12         5.4        band
``geoduck_arf`` M6    0.288        5.4        band
``geoduck_arf`` M7    0.544        10.8       band
``geoduck_arf`` M7    0.544        2.16       over each bank
``geoduck_arf`` M8    2.0          6.0        whole die
``geoduck_arf`` M9    2.0          6.0        whole die
=============== ===== ============ ========== ===========================

M8 and M9 run at their widest strap (2.0 um) and its spacing (1.0 um), which
puts two or three straps of each rail under every bump pad. Over a bank, M7
carries no signal, so its straps stand every 2.16 um from the bank's west
edge and join each M6 supply strap of the bank within about 1 um of both of
its ends and of its middle. The analysis takes a bank's current into its
supply pins at exactly those points. In the band, M7 keeps the 10.8 um
pitch, so that the crossbar keeps its vertical tracks.

The static IR drop limit of 3% per rail is shared out between the levels,
because the drop from the bumps to the bank pins adds to the drop inside the
bank. The shares at the typical supply of 0.70 V are given in the following
table.

=========== ======== ========== ==============================
Level       Share    Drop (mV)  Measured, VDD and VSS
=========== ======== ========== ==============================
bank        0.75%    5.25       0.496%, 0.485% (run S42)
top         2.25%    15.75      1.297%, 1.587% (run S43)
total       3.00%    21.00      1.793%, 2.072%
=========== ======== ========== ==============================

The bank's grid is short and fed from its M6 pins, and carries only the
bank's current. The top carries the current of all four banks from the bumps
down through M9, M8 and M7, and gets the larger share.

Macro power for this analysis is given in the following table.

======================== ========== ============ ==========
Macro                    Each (mW)  Count        Total (mW)
======================== ========== ============ ==========
``fakeregfile_128x64``   2.0        32           64.0
``fakeregfile_32x46``    0.8        32           25.6
``fakeram7_64x256``      3.0        2            6.0
======================== ========== ============ ==========

One bank's regfiles draw 22.4 mW over a macro row of 145 um by 50.4 um, about
3.1 W/mm2. With the standard cells at the workload's activity, a whole bank
draws about 119 mW, or 11.3 W/mm2 over its outline, and the four banks draw
95% of the top's 0.50 W. This density sets the M8 and M9 straps.

9 Clocking
==========

``clk`` enters in the north channel above the die centre. The four bank clock
pins sit at the inner corners of the port edges, each about 50 um from the
centre, so the top's tree can reach all four with equal insertion delay. The ``pclk``
tree serves only the APB bus side at the south end of the north channel.

Clock gates sit one level below each clock root, one for each group of data
registers with a common enable. Only valid bits, handshake state and the reset
pipeline run free. Gating near the root stops the data registers between
kernels, and it is what holds the idle power to its target (section 11.3).
Each gate's enable includes the reset of its domain, and ``test_mode`` opens
all gates in shift mode.

Each bank has 36 clock gates, four in the control block and four in each
lane. A gate opens at a clock edge when its enable, latched while the clock
is low, is 1, and the registers behind it then load. For an operation taken
at edge E1 (section 5.1), the gates open at the edges given in the following
table. Lane ``l`` means the gate of that lane alone.

======================= ================================ ============================================
Gate                    Registers                        Opens at
======================= ================================ ============================================
control port            kind, region, row and mask of B0 E1 of every operation
lane ``l`` port         addend of B0                     E1 of an add with ``op_mask[l]`` set
control read stage      region, row and forward selects  E2 of every operation
                        of B1
lane ``l`` operand      operand of B1                    E2 of a clear, or of an add with
                                                         ``op_mask[l]`` set
control write stage     region and row of B2             E3 of a clear, or of an add with a mask
                                                         that is not zero
lane ``l`` result       result of B2                     E3 of a clear, or of an add with
                                                         ``op_mask[l]`` set
lane ``l`` copy         result of B3                     E4 of a clear, or of an add with
                                                         ``op_mask[l]`` set
return                  return register (``ret_data``)   E3 of a read
======================= ================================ ============================================

Out of reset no gate opens at any other edge. A bank with no operation in
flight therefore clocks none of its data registers, whether the unit is idle
or busy with the other banks. Every gate opens at every edge at which the
bank's reset is asserted, that is from the edge after its port register first
samples ``rst_n`` low to the edge at which it first samples ``rst_n`` high
again, so that the registers behind it can take their reset. The row registers then load in
every reset cycle, and the row at ``op_row`` moves through B0, B1 and B2.
``test_mode`` opens every gate.

The rule is seen at the register files' pins, which every netlist keeps. Out
of reset, the read row of a bank's register files changes only at E1 of an
operation, the write row changes only at an edge after which a write enable
of the bank is 1, and a lane's write data changes only at an edge after which
one of that lane's write enables is 1. In reset the read and write enables are
0, and after three reset edges in a row the write row equals the read row of
two edges before. A simulation of the project's own checks these in all
four banks, on the RTL and on the final netlists (section 11.1).

The gated and ungated branches have different insertion delays. Each level
keeps its port registers near the mean clock arrival that its budgets count
from (section 6.2), and the top's tree is delayed so that the banks'
registers switch with the top's, as given below.

In the bank, the tree builder builds each gate's tree apart and then delays
the shallower trees to match the deepest one, the return gate's, which spans
all eight lanes. The control port gate is instead hung on the tree net whose
arrival at the slow corner equals the bank's mean, because its registers
capture the operation port, whose hold budget counts from the mean. The port
nets that reach a clock gate's enable through logic (``op_kind``, ``op_mask``
and ``op_valid``) are set do-not-touch before the clock step's repair, so that
hold delay goes on the register branch behind the input buffer and not on the
enable's path. That repair sees these ports 80 ps later than their 550 ps
budget, because on the routed tree the lane port gates' clock pins lead the
registers by about 40 ps more than the clock step estimates.

Each level's tree is built by the tree builder with the macro clock pins
taken off the clock, and the macros are then hung back on the built tree.
The register files and staging buffers hang at a chosen arrival on the
ungated tree, each behind two buffers of its own (one beside the tapped
net's driver, one at the macro's pins). Each bank hangs on the port
buffer's net behind two buffers of its own. The taps are given in the
following table, as arrivals at the slow corner.

==================== ============================================= ============
Macros               Tap                                           Reason
==================== ============================================= ============
register files       40 ps ahead of the bank registers' mean       50 ps hold
                                                                   at the pins
staging buffers      40 ps ahead of the top registers' mean        50 ps hold
                                                                   at the pins
bank clock pins      the port buffer's net, one buffer beside the  earliest
                     port buffer and one 2 um outside each bank's  tap
                     clock pin
==================== ============================================= ============

A buffer at each clock port takes the port's loads, because the tree's root
stands near the centre of the registers. The channel's placement blockage
puts that buffer at the band's north edge, 78 um from the pin, and its
output switches about 87 ps after the port at the slow corner. The banks'
registers then switch about 115 ps after the top's undelayed mean. The
top's own tree therefore hangs behind a chain of BUFx12 on the port
buffer's net, one for every 22 ps of that lead. That chain alone left the
north banks' registers 27 ps before and the south banks' 28 ps after the
top's mean of 468 ps at the slow corner in run R21, because the south
banks' trunks are over 100 um longer.

The tree builder balances each gated branch against the ungated tree with
a chain of delay buffers. At the top, the buffer of a chain next to its
registers is taken out while that brings the mean of those registers
nearer the mean of all registers at the slow corner. In run R23, without
this step, the 52 port registers behind one chain read up to 56.1 ps after
the mean on the routed layout against the 50 ps port skew limit; in run
R27 the step took out two buffers and the port skew read 24.4 ps.

The four banks and the top's registers are then balanced at the slow
corner, after the staging buffers are hung and the tree is upsized. The
earliest of the five branches gets one more buffer ahead of its first
buffer, of the size that leaves the least spread between the five, until
no buffer narrows it. Each branch's buffers that drive a single buffer
input, and each bank's buffer at its clock pin, are then downsized toward
the latest branch, the pin's slew held under 45 ps. In run R27 the north
banks took two BUFx12 each and the top one BUFx3, and the arrivals at the
end of the clock step are given in the following table.

=============== ============== ============== =============================
Registers       SS (ps)        FF (ps)        Against the top's mean, SS, FF
=============== ============== ============== =============================
top, mean       478.2          290.0
``u_bank0``     480.5          288.1          +2.3, -1.9
``u_bank1``     480.8          288.3          +2.6, -1.7
``u_bank2``     479.0          291.5          +0.8, +1.5
``u_bank3``     478.4          291.1          +0.2, +1.1
=============== ============== ============== =============================

The bank figures are the arrival at the bank's clock pin plus the bank's
own mean latency from its timing view, both midway between early and late
arrival, on placement parasitics.

Long wires in the tree get a buffer halfway, as given in the following
table.

=========================== ================= ==================================
Wire                        Length            Buffer
=========================== ================= ==================================
bank port buffer to the     about 92 um       one halfway
bank's root buffer
top trunk to a south bank   over 100 um       one halfway on each trunk over
                                              70 um
bank register to its leaf   over 70 um        one halfway, such as for the
buffer                                        ``bank_rst_n`` port register
=========================== ================= ==================================

The row output registers stand in two groups, beside the staging buffers'
read pins and at the east edge pins. A tree buffer more than 40 um from the
centre of its loads moves there, and a row output tree buffer whose leaf
buffers stand in both groups is split into two on the same input net, one
for each group, so that no leaf gains a stage.

The clock pins sit on M7, whose wire has about two thirds of M5's
resistance, because the 78 um wire from each pin down the north channel to
its port buffer is driven by the constraints' ``BUFx4_ASAP7_75t_L``.

The SDC limits the slew on every clock path to 60 ps. The tree is sized to
45 ps at the top and 50 ps in the bank at the slow corner on placement
parasitics, clock gates included, and the clock nets are routed on M4 and
above on the default rule. A wider rule cannot be used, because the kit's
M2 to M7 take rectangles only. The project's own clock slew check measures
every pin of the tree at every corner and mode on the final layout.

The paths between ``clk`` and ``pclk`` pass only through the handshake of
section 5.5 and the reset synchronizers. Each is bounded by a maximum delay
with its hold check removed, and the reason for each exception is written
above it in the constraints.

10 Size
=======

The first estimates are given in the following table.

================= ================= ==================== ========
Level             Cells (estimate)  Of which registers   Macros
================= ================= ==================== ========
``arf_bank``      24,000            about 2,600          16
``geoduck_arf``   16,000            about 4,400          2
Unique            40,000                                 18
Whole, as placed  112,000                                66
================= ================= ==================== ========

The measured counts are given in the following table, with ``WB_CONVERTERS``
at 4. Synthesis counts are the ORFS netlist with scan flops not yet swapped
in. Placed counts leave out tap cells, which are given apart.

================= ============ ========== ============== =========== ========
Level             Synthesis    Registers  Placed cells   Tap cells   Macros
================= ============ ========== ============== =========== ========
``arf_bank``      15,309       2,646      14,347         1,929       16
``geoduck_arf``   22,199       3,942      24,798         3,458       2
Whole, as placed                          82,186         11,174      66
================= ============ ========== ============== =========== ========

The bank comes to about two thirds of its estimate and the top to about 1.4
times its estimate. The whole design as placed, taps included, is 93,360
cells against the estimate of 112,000. Both the clock tree and hold repair
are still to come.

The converters move the size most. ``WB_CONVERTERS`` is set at the first
synthesis, among the values that meet the latency limit (section 5.2), to come
nearest the top's estimate. Neither level is padded or cut to meet its
estimate. The sign-off size check holds each level's synthesized netlist to at
most 1.5 times the planned cells in its locked limits.

11 Verification and Sign-off
============================

11.1 Testbench
--------------

This specification and a reference model come before the RTL. The top-level
testbench is self-checking against the model, drives only the ports, and tests
the banks where they stand. It reads nothing inside the design. The bank
clock gate rule of section 9 is checked by a separate simulation of the same
testbench, with probes bound into the banks and register files (Geoduck-ARF
Verification Notes, section 2). Where the Geoduck-ARF Interface Specification
leaves an outcome free, the scoreboard accepts every allowed outcome and
nothing else. The runs are listed in the following table.

=========================== =========================================================
Run                         Stimulus
=========================== =========================================================
``+test=workload``          both ports every cycle on different banks, long strided
                            writebacks on the other banks, then an idle stretch
``+test=chains``            back-to-back adds to one index on every lane, both
                            regions, both ports
``+test=acc_vs_wb``         accumulate against writeback read of one index, full
                            skid buffer, read then accumulate in the next slot
``+test=same_bank``         both ports on one bank, and on one index in one cycle
``+test=clear``             clears in mid-traffic, writes and a second CLEAR during
                            a walk, ``CLEAR_BUSY``
``+test=bounds``            out-of-bounds accumulates and rows, ``LOWER`` above
                            ``UPPER``, sticky status, unmapped addresses
``+test=backpressure``      a full staging queue, random ``wbrow_ready``,
                            back-to-back requests
``+test=convert``           FP32 in every rounding mode and several ``FP_SCALE``
                            values, INT32 saturation beyond 33 bits
``+test=reset_core``        core reset alone at its minimum length in mid-traffic
``+test=reset_apb``         APB reset alone in each cycle of a crossing
``+test=reset_both``        both resets together, released in either order
``+test=random +seed=1``    mixed random traffic with random back-pressure
=========================== =========================================================

Each reset run asserts its reset at the minimum length from a random start, and
makes an access in the first cycle after the reset ends.

11.2 Figures
------------

The workload run prints the figures in the following table, and the locked
limits bound them.

====================================== ========= ==============================================
Figure line                            Bound     Measured as
====================================== ========= ==============================================
``FIGURE accumulates_per_kcycle N``    >= 2000   accumulate handshakes on both ports over 1,000
                                                 steady cycles
``FIGURE chain_adds_per_kcycle N``     >= 1000   handshakes on one port to one index over 1,000
                                                 cycles
``FIGURE writeback_rows_per_kcycle N`` >= 500    rows on ``wbrow_*`` over 1,000 steady cycles,
                                                 in windows at several phases
====================================== ========= ==============================================

It also prints ``writeback_port_latency_cycles`` for information, and
``idle_start_ns`` and ``idle_end_ns`` around the idle stretch used for idle
power.

11.3 Project scripts
--------------------

The sign-off command does not measure all targets. The project's scripts
cover the rest, as listed in the following table.

================================ ===================================================
Script                           Measures
================================ ===================================================
writeback latency                handshake to staging write, farthest bank, counts
                                 1 and 64, at most 8
``scripts/check_floorplan``      utilization, keep-outs, pin sides and span, macro
                                 orientation, chains, routing layers
channel width                    plain channels between partitions, at most 12 um
Vt mix                           SLVT at most 32% of cells, LVT open
idle power                       standard-cell power in the idle window, at most 15%
                                 of the workload's
flat timing                      both levels flat with extracted parasitics
scan shift                       a shift simulation through every chain
four-state reset                 no control output unknown after reset (Icarus)
================================ ===================================================

11.4 Sign-off
-------------

Each level has a sign-off configuration, which includes its locked
limits. Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold also
at FF, with a setup uncertainty of 30 ps and a hold uncertainty of 8 ps, in
both modes. The bank is hardened and signed off first, and the top is then
signed off with the bank's abstract and timing model. The design is signed
off when one full run gives a pass at both levels and the project's scripts
pass.

CI runs the lock, design and bench checks, with mutants once the testbench
passes and coverage from RTL freeze on. It also runs the flow of the bank
through global placement, ``signoff run --early`` on each level, and the
floorplan check. The
full run rebuilds both levels from a clean checkout to GDS. It runs outside CI,
and until it passes each miss stands in the pending list with its figure.
The full run of commit ``3949e8e`` (release 1.6) passed at both levels with
every project script, and its figures are given in section 11.5.

11.5 Measured Results
---------------------

The figures that the hand-off reports are given in the following table.
They come from the ``make signoff`` of commit ``3949e8e``, started from an
empty build folder (runs R47, R48, S42 and S43), which is release 1.6. Power
figures rest on the memories' typical-only views and are estimates.

====================================== ============== ===================================== =========================
Figure                                 Limit          Measured                              Run
====================================== ============== ===================================== =========================
writeback latency, request to staging  at most 8      8 cycles for every bank as the first  ``make check-latency``
write, farthest bank, no contention    cycles         index, counts 1 and 64, wide and
                                                      integer mode
rows of a 64-row request               2 cycles apart 2 cycles apart                        ``make check-latency``
standard-cell power, full load         reported       54.041 mW                             ``make check-idle-power``
(sustained workload)
standard-cell power, idle              at most 15% of 5.740 mW, 10.62% of full load         ``make check-idle-power``
                                       full load
setup at SS, flat                      slack >= 0     +12.6 ps                              ``make flat-timing``
hold at FF, flat                       slack >= 0     +10.0 ps functional, +7.0 ps shift    ``make flat-timing``
====================================== ============== ===================================== =========================

