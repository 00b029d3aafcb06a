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

<img src="runs/geoduck_arf.routed.png" width="420" alt="Top level, routed">

The routed top level (run R16): the four banks as hardened blocks in the
corners, the band across the middle with the accumulate ports on the west
edge, the two staging buffers at its east end, and the APB, clock and scan
pins in the north channel. The routed bank (run R14) is in
`runs/arf_bank.routed.png`.

## Status

The design is **not signed off**. `make signoff` was run from an empty
build folder at commit `ac71330`, and the top was rebuilt from its clock
step at `103d2e1` and again at `0565810` after two changes of its clock
routing rule (records in `runs/third_pass.rst`). The figures below come
from commit `0565810`.

- The bank partition gives **SIGNOFF PASS** with 27 checks passed (run S13
  on R14, inside `make signoff`; S12 on R12, whose netlist is identical,
  wrote the recorded figures). The project's own clock slew check, which
  reads every corner where sign-off reads TT, finds one pin at 61.3 ps at
  SS against 60 ps, the root buffer's input.
- The top gives **SIGNOFF OPEN** with 26 checks passed (run S14 on R16, with
  `--record`). Setup passes at every corner (+19.3 ps at SS), as do static
  IR drop (1.65%), DRC, LVS, the RTL comparison and the bank's verdict.
  Open are hold at FF (-0.3 ps at one endpoint in functional mode, -5.4 ps
  at 22 in shift mode) and 56 pins over their transition limit. Both are
  what the ECO round repairs, and in R16 that round stopped with DRT-1231
  in its detailed routing, so the finish stage ran on the routed database
  without it, by hand.
- Flat timing across both levels passes in both modes for the first time:
  setup at SS +18.3 ps, hold at SS +8.0 ps and at FF +1.7 ps (shift +5.2 ps).
- The own checks pass except the clock slew: 16 of the top's clock pins
  read up to 96.1 ps at SS, at the far end of a bank's trunk and at the row
  output tree's leaf buffers. A double-width clock rule fixed them in
  global routing, but left Rect Only markers on M4 and M5 that detailed
  routing could not clear (runs R11, R13, R15), so the tree's structure
  must meet the limit instead.

Figures below name their run; runs are listed in `runs/README.rst`, and the
sign-off runs' recorded figures are in `runs/signoff.csv`.

RTL freeze: the RTL was frozen at commit `0c66b8b`. Commit `2c04443`
changed two top modules for a reason from the sign-off RTL comparison of
S8 (a constant register bit in the clear walker, and the APB core's state
machine, which synthesis re-encoded), and S10 and S14 found the comparison
clean. The outlines are:

| Level | Die (um) | Core (um) |
|---|---|---|
| `arf_bank` | 149.04 x 75.06 | 149.04 x 74.52, from (0, 0.27) |
| `geoduck_arf` | 310.08 x 258.66 | 307.92 x 258.12, from (1.08, 0.27) |

The targets against the measured results are given in the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, bank, extracted | slack >= 0 at 1.000 ns | +20.3 ps, TNS 0 | S13 |
| Hold at FF, bank, extracted | slack >= 0 | +1.9 ps | S13 |
| Setup at SS, top, extracted | slack >= 0 | +19.3 ps, TNS 0 | S14 |
| Hold, top, extracted | slack >= 0 | functional -0.3 ps at FF, one endpoint; shift -5.4 ps at FF, 22 endpoints; +0.3 ps or more at SS and TT | S14 |
| Flat timing across both levels | slack >= 0 | setup at SS +18.3 ps (into the banks +18.3, out of them +257.5); hold at SS +8.0 ps, at FF +1.7 ps; shift setup +852.5 ps, hold +27.5 ps at SS, +5.2 ps at FF | `make flat-timing` on R14 and R16 |
| Accumulates per 1,000 cycles | at least 2,000 | 2,000 | bench, S13 and S14 |
| Chain adds per 1,000 cycles | at least 1,000 | 1,000 | bench, S13 and S14 |
| Writeback rows per 1,000 cycles | at least 500 | 500 | bench, S13 and S14 |
| Writeback latency to the staging write, farthest bank, counts 1 and 64 | at most 8 cycles | 8 for every bank, count and mode | `make check-latency` at `0565810` |
| SLVT share of cells | at most 32% | bank 23.5%, top 8.8%, whole 19.1% | `make check-vt-share` on R14 and R16 |
| Bank utilization | 52% | 50.3% | S13 |
| Plain channel between banks | at most 12 um | 9.81 um | `make check-utilization` on R14 and R16 |
| Static IR drop, bank share | 0.75% | 0.487% | S13 |
| Static IR drop, top share | 2.25% | 1.65% VDD, 1.57% VSS | S14 |
| Clock slew at every tree pin, SDC limit | 60 ps | bank 61.3 ps at SS at one pin (35.3 ps at TT in S13); top 96.1 ps at SS, 16 pins over | `make check-clock-slew` on R14 and R16 |
| Idle power over full load | at most 15% | 10.4% (5.67 of 54.76 mW, standard cells) | `make check-idle-power` on R14 and R16 |
| DRC, LVS | no marker | 0 at both levels, LVS passed | S13, S14 |
| Scan shift through every chain | every chain | 24 of 24 chains | `make check-scan` on R14 and R16 |
| No control output unknown after reset, netlists | every output known | passed | `make check-xprop-netlist` on R14 and R16 |
| Lines and branches covered | 90% | bank 100% and 100%; top 98.7% and 97.5% | S13, S14 |
| Mutants caught, bank draw | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | S13 |
| Mutants caught, top draw | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | S14 |
| Cells as placed, whole design | about 112,000 (estimate) | 102,766 as sign-off counts placed cells (four banks of 17,988, top 30,814) | S13, S14 |

Memory figures rest on typical-only views and are estimates.

Open, in the order of the next work:

- The top's ECO round: its detailed routing stops with DRT-1231 at a pin
  that the round did not touch. The round must also destroy the wires of
  the nets around such a pin and route again. That round's hold and slew
  buffers are what the top's open hold and transition misses need.
- The top's clock slew: a repeater halfway along each bank trunk of 100 um
  and more, and a split of the row output tree's upper net, since the kit's
  rectangles-only metal rules out a wider clock rule.
- The bank's root buffer input at 61.3 ps at SS: a larger port buffer or a
  repeater on its 92 um wire. The bank rebuild that this needs also takes
  out the clock library's uncalled `widen_clock_nets`.
- The bank's hold margin at FF is +1.9 ps (S13). Flat timing read the top
  level's hold at FF at +1.7 ps.
- The locked planned sizes are twice the requirements' estimates
  (`signoff/pending`).

## Use

The tools are those of the machine image: Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD and OpenROAD-flow-scripts with its asap7 platform
(`$FLOW_HOME`), and the sign-off command `signoff`, which is the project's
sign-off. The platform is read in place and nothing of it is copied.

Test command (what `.ci/run` calls; 13 minutes from a clean clone at 3
threads beside a routing run, commit `103d2e1`):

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
