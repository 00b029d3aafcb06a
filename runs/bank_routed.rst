=====================================
Bank Routing and First Sign-off Runs
=====================================

1 First pass
============

Run R1 routed the bank of clock run C4 with ORFS's global and detailed
router on M2 to M6 (12 threads). Global routing used 23.3% of the
resources with no overflow, and detailed routing ended with no marker after
four passes. The sign-off run S1 on R1 passed 25 checks and failed three::

    FAIL  electrical   11 of 13 items passed
          fail slew/shift/SS: 2 pins over; worst _15732_/A 0.3483 ns (at most 0.32)
          fail port_buffers: 4 ports meet logic with no buffer or pad between:
               scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 0.84286 % (at most 0.75), 5.9 mV at g_lane[7].u_lane.u_int.u_macro
          fail drop/VSS: 0.997 % (at most 0.75), 6.98 mV at g_lane[7].u_lane.u_int.u_macro
    ERROR record       runs/signoff.csv has no row for arf_bank

The own clock slew check also failed at SS: the second buffer of each
register file's clock read 65.3 ps at its output against the SDC's 60 ps,
because the upsizing step looked at the loads' slew only.

2 Fixes
=======

The second pass (placement P7, clock C5, routing R2) took these changes:

* The scan chain stitch puts a BUFx4 between each chain's last register and
  its ``scan_out`` port.
* Repair keeps slew and load 20% inside Liberty's limits (``SLEW_MARGIN``,
  ``CAP_MARGIN``).
* The M5 and M6 straps go from a 5.4 um to a 2.7 um pitch, and the M5 straps
  over the register files from 2.16 um to 1.08 um. The drop sat in the
  middle of a lane's integer register file, whose 0.8 mW (with its Liberty
  clock power on top) reaches the M6 straps through the M5 straps and vias.
* The clock upsizing step also reads each buffer's own output slew.
* The clock pin moved from M5 to M3. On M5 it sat a quarter pitch off the
  top's tracks in the mirrored banks, and the top's router found no access
  point for ``u_bank1/clk`` and ``u_bank3/clk`` (DRT-0073, run G1).

3 Second pass
=============

The following table compares the two passes. Timing is from sign-off at
SS (setup) and FF (hold) with extracted parasitics.

=============================== ============== ==============
Figure                          R1 (S1)        R2 (S2)
=============================== ============== ==============
Setup slack, SS                 +26.4 ps       +29.9 ps
Hold slack, FF                  +8.1 ps        +8.3 ps
Static IR drop, worst rail      0.997%         0.487%
Clock slew, SS (own check)      65.3 ps        48.4 ps
Clock skew                      60.1 ps        45.0 ps
Port register skew              26.8 ps        26.0 ps
Utilization                     not read       50.3%
Hold buffers at the tree        2,909          2,799
DRC markers                     0              0
Sign-off checks failed          3              1 (record)
=============================== ============== ==============

The one failure left in S2 is the record check, which needs a first run
with ``--record``; run S3 made it and gave SIGNOFF PASS.

4 Third and fourth passes
=========================

The bank's ports then moved to M3 alone for the top's pin access
(``top_pin_access.rst``). Routing R3, with one pin per track, stopped with
two M3 shorts between neighbouring pins, and R4 places them two tracks apart
over 80 um. R4 also went through the new ECO stage, whose first version
wrote the database after extraction. Sign-off run S4 on it failed routing,
DRC and LVS::

    FAIL  routing  rules/Corner_Spacing/M3: 1038 in .../routing/violations.txt
    FAIL  drc      gds/wires: 1 wires, vias or pins of the database are missing from the GDS

Extraction drops the detailed router's patches, so the ECO stage now passes
the routed files on untouched when it finds nothing to repair. Run S5
(``--record``) on the same routing gave SIGNOFF PASS: setup +28.4 ps at SS,
hold +8.1 ps at FF, IR 0.487%, utilization 50.3%, clock skew 50 ps, port
register skew 32 ps, no DRC or router marker. The own clock slew check read
48.5 ps at most at SS against 60 ps, and the scan shift simulation passed
all four chains (661 and 662 registers).
