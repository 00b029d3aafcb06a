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

The routed top level (run R21): the four banks as hardened blocks in the
corners, the band across the middle with the accumulate ports on the west
edge, the two staging buffers at its east end, and the APB, clock and scan
pins in the north channel. The routed bank (run R19) is in
`runs/arf_bank.routed.png`.

## Status

The design is **not signed off**. `make signoff` was run from an empty
build folder at commit `87d0928`, which built and signed off the bank; the
top was rebuilt from synthesis by the same target at commit `bf2367e`
after a change of its clock pins (records in `runs/fourth_pass.rst`). The
figures below come from those two commits.

- The bank partition gives **SIGNOFF PASS** with 27 checks passed (run S15
  on R19, inside `make signoff`; S16 wrote the recorded figures). Setup
  +32.4 ps and hold +8.3 ps at their worst corners.
- The top gives **SIGNOFF FAIL** with 25 checks passed (run S17 on R21,
  inside `make signoff`). Setup at SS misses by 34.0 ps at 12 endpoints,
  on paths from the writeback request and row output pins, the worst
  lengthened by two hold buffers of the ECO round, and 4 bank input pins
  are over their 100 ps transition limit at SS (111.5 ps at worst). Hold
  passes at every corner and mode, as do static IR drop (1.65%), DRC, LVS,
  the RTL comparison and the bank's verdict. S17 also failed on a pending row under which
  nothing failed and on the record of S14's figures. S18 repeated it on
  the same layout with the pending list of commit `83ecb4e` and
  `--record`, and gave **SIGNOFF OPEN** with 26 checks passed, open on
  slack and electrical.
- Flat timing across both levels fails setup at SS by 38.7 ps (15
  endpoints: the same input paths, and 7 from `u_skid1` into bank 1 at
  -11.1 ps); hold passes at SS (+22.2 ps) and FF (+4.2 ps, shift
  +10.3 ps).
- The own checks pass otherwise, the clock slew too for the first time:
  49.0 ps at worst in the bank and 53.1 ps at the top at SS, against 60 ps.
- The top's detailed routing left two M7 spacing markers between the `clk`
  pin and its neighbours, which the pin placement now avoids; the top has
  not been rebuilt with it.

Figures below name their run; runs are listed in `runs/README.rst`, and the
sign-off runs' recorded figures are in `runs/signoff.csv`.

RTL freeze: the RTL was frozen at commit `0c66b8b`. Commit `2c04443`
changed two top modules for a reason from the sign-off RTL comparison of
S8 (a constant register bit in the clear walker, and the APB core's state
machine, which synthesis re-encoded), and S10, S14 and S17 found the comparison
clean. The outlines are:

| Level | Die (um) | Core (um) |
|---|---|---|
| `arf_bank` | 149.04 x 75.06 | 149.04 x 74.52, from (0, 0.27) |
| `geoduck_arf` | 310.08 x 258.66 | 307.92 x 258.12, from (1.08, 0.27) |

The targets against the measured results are given in the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, bank, extracted | slack >= 0 at 1.000 ns | +32.4 ps, TNS 0 | S15 |
| Hold at FF, bank, extracted | slack >= 0 | +8.3 ps | S15 |
| Setup at SS, top, extracted | slack >= 0 | -34.0 ps at 12 of 10,572 endpoints, TNS -120.3 ps; TT +131.9 ps, FF +217.7 ps | S17 |
| Hold, top, extracted | slack >= 0 | +0.6 ps at worst (shift, FF); functional +18.8 ps at SS, +4.2 ps at FF | S17 |
| Flat timing across both levels | slack >= 0 | setup at SS -38.7 ps, TNS -159.0 ps, 15 endpoints (into the banks -11.1 ps at 7, out of them +228.6 ps); hold at SS +22.2 ps, at FF +4.2 ps; shift setup +861.5 ps, hold +25.5 ps at SS, +10.3 ps at FF | `make flat-timing` on R19 and R21 |
| Accumulates per 1,000 cycles | at least 2,000 | 2,000 | bench, S15 and S17 |
| Chain adds per 1,000 cycles | at least 1,000 | 1,000 | bench, S15 and S17 |
| Writeback rows per 1,000 cycles | at least 500 | 500 | bench, S15 and S17 |
| Writeback latency to the staging write, farthest bank, counts 1 and 64 | at most 8 cycles | 8 for every bank, count and mode | `make check-latency` at `bf2367e` |
| SLVT share of cells | at most 32% | bank 23.4%, top 8.5%, whole 18.8% | `make check-vt-share` on R19 and R21 |
| Bank utilization | 52% | 50.4% | S15 |
| Plain channel between banks | at most 12 um | 9.81 um | `make check-utilization` on R19 and R21 |
| Static IR drop, bank share | 0.75% | 0.471% VDD, 0.487% VSS | S15 |
| Static IR drop, top share | 2.25% | 1.65% VDD, 1.57% VSS | S17 |
| Clock slew at every tree pin, SDC limit | 60 ps | bank 49.0 ps, top 53.1 ps at SS; no pin over at any corner or mode | `make check-clock-slew` on R19 and R21 |
| Idle power over full load | at most 15% | 10.3% (5.67 of 55.15 mW, standard cells) | `make check-idle-power` on R19 and R21 |
| DRC, LVS | no marker | 0 at both levels (sampled windows), LVS passed; the top's router left 2 M7 spacing markers at the `clk` pin | S15, S17, R21 |
| Scan shift through every chain | every chain | 24 of 24 chains | `make check-scan` on R19 and R21 |
| No control output unknown after reset, netlists | every output known | passed | `make check-xprop-netlist` on R19 and R21 |
| Lines and branches covered | 90% | bank 100% and 100%; top 98.7% and 97.5% | S15, S17 |
| Mutants caught, bank draw | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | S15 |
| Mutants caught, top draw | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | S17 |
| Cells as placed, whole design | about 112,000 (estimate) | 104,182 as sign-off counts placed cells (four banks of 18,038, top 32,030) | S15, S17 |

Memory figures rest on typical-only views and are estimates.

Open, in the order of the next work:

- The top's setup at SS on the input paths from `wbreq_count` and
  `wbrow_ready` (-34.0 ps in S17, -38.7 ps flat), and flat setup into
  bank 1 (-11.1 ps). The ECO round's hold repair put two buffers (130 ps)
  on such a path, whose
  capture register is clocked 55 ps before the mean arrival that the
  port budget counts from. The hold repair must leave setup margin on
  paths from inputs, or those registers must move nearer the mean.
- Four bank input pins over 100 ps of transition at SS (111.5 ps at
  `u_bank3/op_addend[437]`), after the ECO round.
- The ECO round inserted 1,153 hold buffers on R21 against 161 on R16,
  for a cause not yet traced.
- A rebuild of the top with the clock pins on even M7 tracks, which
  removes the two M7 spacing markers at the `clk` pin (placement trial
  only).
- The locked planned sizes are twice the requirements' estimates
  (`signoff/pending`).

## Use

The tools are those of the machine image: Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD and OpenROAD-flow-scripts with its asap7 platform
(`$FLOW_HOME`), and the sign-off command `signoff`, which is the project's
sign-off. The platform is read in place and nothing of it is copied.

Test command (what `.ci/run` calls; 13 minutes from a clean clone, commit
`07b6cd5`):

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
