# Geoduck-ARF

Geoduck-ARF is the accumulator register file of one GPU execution unit, in
ASAP7 at 1.0 GHz. Two multiply pipes send implicit accumulates of eight 64-bit
lanes over valid/ready ports on the west edge. A crossbar routes each request
to one of four bank partitions (`arf_bank`, hardened once and placed four
times), which add into 64-bit wide and 33-bit integer accumulators. A strided
writeback reads accumulators back through a return crossbar, rounds them to
FP32 or saturates them to INT32, and sends 256-bit rows to the general register
file on the east edge. An APB port on its own 100 MHz clock holds the region
bounds, the rounding mode, the fixed-point scale and the clear commands.

<img src="runs/geoduck_arf.placed.png" width="420" alt="Top level, placed">

The top level after placement (run P5): the four banks as hardened blocks in
the corners, the band across the middle, the two staging buffers at its east
end. The routed bank (run R4) is in `runs/arf_bank.routed.png`.

## Status

The design is **not signed off**. The bank partition is: `signoff run` on
its routed layout (run S5, flow of commit `f44c78e`) gives **SIGNOFF PASS**
with all 27 checks that apply, and the own clock slew and scan shift checks
pass on it. The top is not yet routed clean: its first detailed routing (run
R5) ended with 37 spacing markers at the west port pins and between the two
staging buffers, and run R6 with both fixes (this commit's floorplan) is in
progress. The top's `signoff run`, flat timing across both levels, and the
idle-power, scan, SLVT and utilization checks of the final top have not been
run yet. Figures below name their run; runs and commits are listed in
`runs/README.rst`.

RTL freeze: the RTL is frozen at commit `0c66b8b`, the last commit that
changed `rtl/`. From here an RTL change needs a reason from a report, a
review or a failing test, written in its commit. The outlines are:

| Level | Die (um) | Core (um) |
|---|---|---|
| `arf_bank` | 149.04 x 75.06 | 149.04 x 74.52, from (0, 0.27) |
| `geoduck_arf` | 310.08 x 258.66 | 307.92 x 258.12, from (1.08, 0.27) |

The targets against the measured results are given in the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, bank, extracted | slack >= 0 at 1.000 ns | +28.4 ps, TNS 0 | S5 |
| Hold at FF, bank, extracted | slack >= 0 | +8.1 ps | S5 |
| Setup and hold, top | slack >= 0 | +14.4 ps and +10.7 ps at the clock tree, placement parasitics; not routed clean | R5 |
| Flat timing across both levels | slack >= 0 | not run (needs the routed top) | |
| Accumulates per 1,000 cycles | at least 2,000 | 2,000 | bench, S5 |
| Chain adds per 1,000 cycles | at least 1,000 | 1,000 | bench, S5 |
| Writeback rows per 1,000 cycles | at least 500 | 500 | bench, S5 |
| Writeback latency to the staging write, farthest bank, counts 1 and 64 | at most 8 cycles | 8 for every bank, count and mode | `make check-latency` |
| SLVT share of cells | at most 32% | bank 23.5% (routed); top 8.8% (placed estimate, commit `a650f4a`) | R4 |
| Bank utilization | 52% | 50.3% | S5 |
| Plain channel between banks | at most 12 um | 9.81 um | R6 floorplan |
| Static IR drop, bank share | 0.75% | 0.487% | S5 |
| Static IR drop, top share | 2.25% | not run | |
| Clock slew at SS, bank (own check, SDC limit) | 60 ps | 48.5 ps | R4 |
| Idle power over full load | at most 15% | 1.7% (placed estimate, commit `a650f4a`); final not run | |
| DRC, bank | no marker | 0 | S5 |
| Lines and branches covered | 90% | bank 100% and 100%; top 98.7% and 97.5% | S5, CI |
| Mutants caught, bank draw | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | S5 |
| Mutants caught, top draw | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | CI |

Memory figures rest on typical-only views and are estimates.

Open:

- The top's routing, finish and `signoff run`, and with them flat timing,
  the top's IR drop against its 2.25% share, and the own checks on the final
  top (scan shift, idle power, SLVT, utilization, clock slew).
- The four-state reset simulation of the netlists leaves seven scan outputs
  unknown in functional mode, because those chains end on registers without
  reset (listed in `signoff/pending`, Geoduck-ARF Verification Notes,
  section 5).
- The bank's clock step adds about 2,800 hold buffers at the port and scan
  inputs, because the port registers of the gated branches are clocked up
  to 50 ps after the mean arrival that the zero minimum input delay counts
  from (`runs/bank_clock_tree.rst`).
- The bank's control mutants reach their bar only with the bank-level
  testbench, which does not count at a release.
- Three mutants of the top draw survive that change no output the
  interface specification defines (Geoduck-ARF Verification Notes,
  section 3).
- The locked planned sizes are twice the requirements' estimates
  (`signoff/pending`).

## Use

The tools are those of the machine image: Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD and OpenROAD-flow-scripts with its asap7 platform
(`$FLOW_HOME`), and the sign-off command `signoff`, which is the project's
sign-off. The platform is read in place and nothing of it is copied.

Test command (what `.ci/run` calls; about 11 minutes from a clean clone at 6
to 8 threads):

    make ci

Other targets:

| Target | What it does |
|---|---|
| `make bank`, `make top` | a level from RTL to GDS; the bank also writes its LEF and Liberty views, one corner a session |
| `make signoff` | both levels to GDS, `signoff run` on each, and every own check below; fails at the end if any step failed |
| `make early` | `signoff run --early` on both placed levels |
| `make check-floorplan` | the placed designs against the floorplan and scan targets |
| `make check-latency` | the writeback latency at the staging write, by an own simulation |
| `make check-xprop`, `check-xprop-netlist` | the four-state reset simulation of the RTL and of the final netlists |
| `make check-scan` | a scan shift simulation through every chain of both final netlists |
| `make flat-timing` | both levels timed flat with their SPEF (banks by `read_spef -path`), both modes, setup at SS, hold at SS and FF |
| `make check-clock-slew` | the slew at every clock tree pin against the SDC's clock-path limit, every corner and mode |
| `make check-idle-power`, `check-vt-share`, `check-utilization` | idle against full-load standard-cell power, SLVT share, bank utilization and plain channels |
| `make bump-sources` | regenerates the bump feed points in `signoff/geoduck_arf.bumps.toml` |

Each own check has a `-bad` target that feeds it a bad input from
`tests/cases/` and passes only if the check fails for the expected reason.
A stage reruns when the content of its inputs changes. `build/` holds every
result and may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioral models of the three SRAM macros |
| `tb/` | reference model and self-checking testbenches |
| `constraints/` | SDC by level and mode |
| `flow/` | flow library (clock, ECO, scan, views) and per-level settings, floorplan, pins, power grid, clock and finish files |
| `scripts/` | own checks |
| `signoff/`, `designs/` | sign-off configuration, limits, pending items and bump feed points |
| `doc/` | specification, interface specification, integration notes, design review, verification notes |
| `runs/` | run table, run records, sign-off record |
| `tests/` | own check benches and the bad inputs in `tests/cases/` |
