==========================================
Bank Pin Access in the Mirrored Placements
==========================================

1 Failure
=========

The top's global routing step stopped in pin access in runs G1 to G4,
always on the two banks mirrored in x (``u_bank1`` in MY and ``u_bank3`` in
R180)::

    [ERROR DRT-0073] No access point for u_bank1/clk (arf_bank).
    [ERROR DRT-0073] No access point for u_bank3/clk (arf_bank).

G2 to G4 showed a second fault. The top's database is made from the netlist
and the LEF masters by ORFS's ``1_synth`` step, and the floorplan stage takes
the masters from that database. The top's synthesis had not run again, so
the bank master in the database was still that of the first bank pass, with
its clock pin on M5, whatever the bank's current LEF said. The make flow now
runs ``1_synth`` as part of the floorplan stage, whose key holds the bank's
views. G5, the first run with the current master, failed on
``op_addend[280]`` instead.

The bank's ports were placed on M3 and M5 tracks of the bank. In a bank
mirrored in x a pin at bank coordinate ``c`` lands at ``X + W - c``, which
is on the top's tracks only where ``X + W`` is twice the track offset
modulo the pitch: 18 nm modulo 36 nm on M3 and 24 nm modulo 48 nm on M5.
No position meets both, so one of the two layers is always off its tracks
in the east banks.

2 Trials
========

Each trial moved the east banks in a copy of G5's clock tree database and
ran ``pin_access`` alone (scripts kept out of the repository). The offsets
are those of the mirrored pins from the top's tracks.

========================== ============== ============== =============================
East bank edge (um)        M3 offset (nm) M5 offset (nm) Pins without access point
========================== ============== ============== =============================
310.050 (G5)               0              6              ``op_addend[280]`` (M5)
310.056                    6              0              ``clk`` (M3)
310.056, ``clk`` on M5     6              0              ``op_addend[0]`` (M3)
310.038                    12             18             ``clk`` (M3)
310.014                    0              6              ``op_addend[280]`` (M5)
309.978                    0              18             ``op_addend[280]`` (M5)
========================== ============== ============== =============================

Vias in pins on M3 to M5 did not help. Every position left one pin of each
mirrored bank without access, so the fault lies in mixing the layers, not
in the one pin that happened to fail.

3 Fix
=====

Every bank port is now on M3 (``IO_PLACER_V = M3``), and the east banks
stand where their M3 pins fall on the top's M3 tracks (edge at 310.050 um,
a plain channel of 11.97 um). With one pin per track in the plan's 68 um
span (56% of the tracks), the bank's detailed routing stopped at two M3
shorts between neighbouring pins at the bank's edge::

    violation type: Short
        srcs: net:op_addend[188] net:op_addend[202]
        bbox = (82.6920, 0.1030) - (82.7100, 0.1250) on Layer M3

The pins therefore stand at least two tracks apart (``-min_distance 2``),
and the span grew to 80 um, 2,222 tracks for 1,056 ports. The east banks'
pins end at x 241, 19 um short of the staging buffers, so review row R7
still holds.
