============================================
Fourth Pass, Runs E1, R17 to R20, S15 to S16
============================================

1 Changes
=========

The fourth pass took on what the third left open: the top's ECO round,
which stopped in detailed routing, and the clock slew at both levels. The
changes are listed in the following table.

=================================== ============================================
Change                              Cause
=================================== ============================================
the ECO round's detailed routing    DRT-1231 at a pin of a net that the round
runs in a session of its own and    had not touched, so R16 finished without
is repeated with the wires around   the round's hold and slew buffers
each pin without access removed
a buffer halfway along the bank's   the bank's root buffer input at 61.3 ps at
92 um wire from its port buffer to  SS (R14)
the root buffer
a buffer halfway along each top     96.1 ps at SS at the far end of the south
trunk of over 70 um                 banks' trunks (R16)
the row output tree's level-two     12 leaf buffer inputs at 70 to 84 ps at SS,
buffers moved to their loads, or    50 um from their driver (R16)
split into twins, one per register
group
``clk`` and ``pclk`` driven by a    60 ps at the top's port buffer input, 78 um
``BUFx12`` of the parent's tree in  down the north channel, of which the
the top's constraints               ``BUFx4`` driver gave 46 ps at the pin
=================================== ============================================

2 ECO Round, E1
===============

E1 ran the new round on a copy of R16's routed database at 12 threads. The
check and repair steps read what they had read in R16 and inserted the same
buffers.

::

    [INFO FLW-9401] eco: setup 19.3 ps, hold 1.9 ps, 58 slew and 0 load misses
    [INFO RSZ-0038] Inserted 102 buffers in 102 nets.
    [INFO RSZ-0032] Inserted 161 hold buffers.
    [INFO FLW-9403] eco: 674 nets to route again

The first routing attempt stopped in its third iteration at the pin where
R16 had stopped. The second attempt removed the wires of 53 nets on the
cells within 1 um of that pin and routed to no marker.

::

    geoduck_arf: ECO routing attempt 1 stopped at u_row_assembly.g_lane\[4\].lane_result\[13\]$_DFF_P_/SE without access point
    [INFO FLW-9405] eco: wires of 53 nets around pins without access removed
    [INFO DRT-0199]   Number of violations = 0.

A check of the repaired database, with parasitics extracted again, found
nothing left to repair.

::

    [INFO FLW-9401] eco: setup 17.3 ps, hold 9.8 ps, 0 slew and 0 load misses

The two attempts took 22 and 29 minutes. E1's database was not signed off,
since the clock changes below rebuilt the top.

3 Clock Trees, R17 and R18
==========================

R17 rebuilt the bank of R14 from its clock step with the halfway buffer on
the port buffer's net, at 3 threads.

::

    [INFO FLW-9214] clock_tree: 1 sinks of clkport_clk_net behind clkfar_0 at (116.8, 14.7)

Its routed layout passed the own clock slew check at SS, TT and FF. The
worst pin at SS was a register's clock pin at 49.0 ps, and the root
buffer's input was no longer among the 50 worst pins, the last of which
read 36.5 ps. Its ECO check read setup +45.8 ps and hold +6.7 ps on
extracted parasitics, against +32.4 ps and +1.9 ps for R14, so nothing was
repaired.

The top's tree was tried three times at its clock step on R16's placement
and R14's bank views, and judged at global routing by the slew of every
clock pin on global-route parasitics at SS.

===== ================================================ ========== ===========
Try   Change                                           Worst pin  Hold
                                                       (ps)       buffers
===== ================================================ ========== ===========
1     trunk buffers, tree buffers over 20 um from the  63.4       738 and 717
      centroid of their loads moved there (3 moved)
2     clock pins on a BUFx12 driver, buffers over      51.8       1,534 and
      15 um from the centre of their loads' box moved             398
      (9 moved)
3     moves only over 40 um (1 moved), the row output  49.8       534 and 613
      tree's two-group buffer split into twins
===== ================================================ ========== ===========

The hold buffers are those of the clock step and of global routing. Try 1
left the port buffer's input at 63.4 ps and the far group of the row
output tree at 57 ps. Try 2 fixed the port buffer's input but its moves of
the skid buffers' tree buffers doubled the clock step's hold buffers. Try 3
kept the tree builder's placement everywhere but at the row output tree.

::

    [INFO FLW-9216] clock_tree: clkbuf_2_2_0_u_row_output.data_clk moved 57.0 um to its loads, its input net -5.2 um longer
    [INFO FLW-9218] clock_tree: 3 loads of clknet_2_3_0_u_row_output.data_clk to clkbuf_2_3_0_u_row_output.data_clk_twin, 40.1 um apart
    [INFO FLW-9214] clock_tree: 1 sinks of clkmacro_u_bank3_trunk behind clkfar_0 at (159.4, 129.1)
    [INFO FLW-9214] clock_tree: 1 sinks of clkmacro_u_bank2_trunk behind clkfar_1 at (154.0, 129.1)

R18 routed try 3 (8 threads, 15,026 markers after the first iteration and
none after the seventh) and ran the finish stage without an ECO round. The
own clock slew check passed at SS and FF in both modes.

::

    CLOCK SLEW PASS geoduck_arf func slow: 6012 pins, 0 over the limit, max 51.1 ps at clkbuf_leaf_31_u_row_output.data_clk/A
    CLOCK SLEW PASS geoduck_arf func fast: 6012 pins, 0 over the limit, max 44.5 ps at clkport_clk/A

=============================================== ========= ==========
Pin at SS                                       R16 (ps)  R18 (ps)
=============================================== ========= ==========
``clkmacro_u_bank3_1/A``, south trunk far end   96.1      under 38.1
row output leaf buffer inputs, worst            83.6      51.1
``clkport_clk/A``, port buffer input            59.9      50.1
=============================================== ========= ==========

The south banks now switch about 55 ps after the north banks at the slow
corner (462 and 458 ps against 407 and 405 ps, with the top's mean at
437 ps), because of the trunk buffer. The top's hold repair absorbs it at
the ports into the banks.
