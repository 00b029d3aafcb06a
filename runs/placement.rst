=====================================
Placement of the Bank and the Top
=====================================

1 Runs
======

Both levels were taken through synthesis, floorplan and placement with
``make top`` at 8 threads. Placement is ORFS's ``3_place`` (global
placement, port buffers, design repair, detailed placement) followed by one
setup repair and legalization (``flow/lib/repair_place.tcl``). Timing is
reported at the slow corner alone (SS, 0.63 V, 100 C) with ideal clocks,
placement parasitics, 5% OCV, the 10% memory derate and 30 ps of setup
uncertainty. Every memory figure rests on a typical-only view and is an
estimate. The top reads the banks as the placed bank's abstract and timing
views, so paths inside the banks are not part of the top's figures.

The following table gives the placed results in functional mode.

============ ========= ========= ========= ============ ========= ===============
Level        WNS (ps)  TNS (ps)  Hold (ps) Cells placed Util. (%) Core (um)
============ ========= ========= ========= ============ ========= ===============
arf_bank     +162.7    0         +6.1      14,347       47.2      149.04 x 74.52
geoduck_arf  +2.9      0         +25.2     24,944       64.3      310.08 x 258.12
============ ========= ========= ========= ============ ========= ===============

Utilization counts cells, taps and macros over the core. At the top the
four banks are macros, so its figure is reported only.

The cell counts after synthesis are given in the next table.

============ ============= ========= =========== =================
Level        Cells (synth) Registers Clock gates Macros
============ ============= ========= =========== =================
arf_bank     15,309        2,646     36          16
geoduck_arf  22,139        3,939     22          2 and 4 banks
============ ============= ========= =========== =================

The SLVT share of placed cells (taps included) is 25.4% in the bank and
11.7% at the top, under the limit of 32%. Each step's wall time is given
in the next table, in seconds.

============ ========= ========= ========= ============= ===========
Level        Synthesis Floorplan Placement Reports (2)   Views (3)
============ ========= ========= ========= ============= ===========
arf_bank     55        100       175       42            39
geoduck_arf  71        71        272       91            none
============ ========= ========= ========= ============= ===========

Runs repeat exactly. Two bank runs from the same inputs gave the same
database hash at every step from ``2_1_floorplan`` to ``3_5_place_dp``.

2 Bank size
===========

The plan's bank of about 149 x 79 um assumed 24,000 cells. Synthesis gave
15,309 with the present adder (10,646 with the first one), so a 79 um tall
bank would end well under the target of 52%. The width is set by the eight
memory stacks and four 20.5 um lane channels and stays at 149.04 um. The
port strip below the stacks was cut from 28.7 um to 24.1 um, which gives a
core of 149.04 x 74.52 um (276 rows). Placed utilization is 47.2%, which
leaves about 5% for the clock tree and hold buffers. The top keeps its
310 x 258 um outline, so its band between the bank rows is 108 um high
instead of 100 um.

3 Bank timing
=============

The worst bank path enters at ``op_kind`` with the 550 ps budget and ends
at a lane's port clock gate (+162.7 ps). The worst paths inside the bank
are given in the next table.

======================================= ============================== =========
Start                                   End                            Slack (ps)
======================================= ============================== =========
``u_ctrl.select_copy[5]`` (B1)          ``g_lane[5]...result_b2[62]``  +220.8
``g_lane[3]...u_wide.u_macro`` (read)   ``g_lane[3]...result_b2[60]``  +232.1
======================================= ============================== =========

The macro read path, as reported::

     239.8  239.8 ^ g_lane[3].u_lane.u_wide.u_macro/rdata_out[41] (fakeregfile_128x64)
      69.3  309.1 ^ _12120_/Y (AO221x1_ASAP7_75t_SL)
     108.4  417.5 v _16666_/Y (XNOR2x2_ASAP7_75t_R)
     ...
      38.8  688.9 ^ _17191_/Y (XNOR2x1_ASAP7_75t_SL)
             696.0   data arrival time
             928.1   data required time
             232.1   slack (MET)

With the first adder the same path arrived at 846 ps (+90.3 ps), because
the mapper had folded the prefix tree into a ripple of majority gates.

4 Top timing
============

Before the setup repair was added, two port paths missed, both through a
bounds compare on a raw port input that synthesis maps as a ripple of
majority gates.

====================================================== =========== ==========
Path                                                   Before (ps) After (ps)
====================================================== =========== ==========
``wbreq_mode`` to ``u_wb_sequencer.current_in_bounds`` -73.2       met
``acc1_mode`` to ``u_skid1.entry0[528]``               -32.1       +2.9
====================================================== =========== ==========

The worst path after repair, as reported::

     400.0  400.0 v input external delay
      46.3  446.3 v acc1_mode (in)
      33.1  479.4 v wire8883/Y (BUFx12f_ASAP7_75t_SL)
      ...
      27.7  642.1 v _31787_/Y (MAJx2_ASAP7_75t_SL)     (7 MAJx2 in a row)
      ...
      20.3  930.1 ^ _31865_/Y (OAI22x1_ASAP7_75t_R)
             930.2   data arrival time
             933.0   data required time
               2.9   slack (MET)

Both compares sit between a port with a 0.40 or 0.45 ns budget and the
first register. The margin will not survive the clock tree, so the RTL
should register the port first or compare on a registered copy. Into the
banks the worst path is ``u_skid0.valid0`` to ``u_bank3`` (+142.2 ps), and
from a staging buffer to the row output register +596.4 ps.

5 Traps
=======

The scan enable tree was left unbuffered at first (15 ns of slew on 2,646
SE pins), because ``repair_design`` skips a net under case analysis. The
flow now reads ``constraints/*.flow.sdc``, the functional mode with
``scan_en`` and ``test_mode`` left free, and sign-off's modes hold them.

In shift mode OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, so 4,738 bank and 5,245 top endpoints show as
unconstrained there. Sign-off times them, and the CI gate judges
``check_setup`` in functional mode only.

The top's routability-driven global placement ran 20 inflation rounds in 25
minutes and still estimated 1.31 of weighted routing congestion, from the
512-bit buses between the band and the banks. It is off for the top, and
congestion is left to global routing.

A mirrored bank cannot have both its M3 and its M5 pins on the top's
tracks, because both layers' track offsets are a quarter pitch, and
``place_macro`` without ``-exact`` stops with MPL-0005. The banks are placed
exactly (the east column at x = 161.028 um, 11.99 um from the west one),
and pin access of the mirrored copies remains to be seen at routing.

The second stage of ``arf_sync`` is named after its output (``q``), so the
chain stitcher pairs the stages by scope and not by name.

6 Not run
=========

Clock tree, routing, extraction and the fast corner were not run. Hold is
reported with ideal clocks only. Routing congestion was only estimated by
the placer.
