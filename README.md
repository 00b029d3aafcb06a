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

The routed top level (run R6, before the ECO round): the four banks as
hardened blocks in the corners, the band across the middle with the accumulate ports on the west
edge, the two staging buffers at its east end, and the APB, clock and scan
pins in the north channel. The routed bank (run R4) is in
`runs/arf_bank.routed.png`.

## Status

The design is **not signed off**. Both levels are built to GDS by
`make top` and were run through `signoff run`:

- The bank partition gives **SIGNOFF PASS** with all 27 checks that apply
  (run S5, flow of commit `f44c78e`, the routed bank of run R4).
- The top gives **SIGNOFF OPEN** with 25 checks passed (run S8, sign-off
  configuration of commit `fcd6a4a`, on run R7: routing R6 of the flow of
  commit `dc7fd78`, then the ECO stage of commit `5e4fbc1` run in its two
  sessions by hand on a copy of the build). Every failure
  stands in `signoff/pending` with its figure: static IR drop (6.20%
  against 2.25%), shift-mode hold by 0.4 ps at one endpoint, slew on 6
  pins, and the comparison with the RTL. DRC, LVS, routing, setup,
  functional hold, clocks, structure, crossings and the bench pass.

Figures below name their run; runs are listed in `runs/README.rst` and the
sign-off runs' recorded figures in `runs/signoff.csv`.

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
| Setup at SS, top, extracted | slack >= 0 | +36.6 ps | S8 |
| Hold at FF, top, extracted | slack >= 0 | +3.9 ps functional; -0.4 ps shift at one endpoint (SS +3.7 ps) | S8 |
| Flat timing across both levels | slack >= 0 | setup at SS -25.1 ps into `u_bank3`; shift hold at FF -1.0 ps; functional hold at FF +8.1 ps | `make flat-timing` on R4 and R7 |
| Accumulates per 1,000 cycles | at least 2,000 | 2,000 | bench, S5 and S6 |
| Chain adds per 1,000 cycles | at least 1,000 | 1,000 | bench, S5 and S6 |
| Writeback rows per 1,000 cycles | at least 500 | 500 | bench, S5 and S6 |
| Writeback latency to the staging write, farthest bank, counts 1 and 64 | at most 8 cycles | 8 for every bank, count and mode | `make check-latency` |
| SLVT share of cells | at most 32% | bank 23.5%, top 8.3%, whole 19.0% | `make check-vt-share` on R4 and R6 |
| Bank utilization | 52% | 50.3% | S5 |
| Plain channel between banks | at most 12 um | 9.81 um | `make check-utilization` on R6 |
| Static IR drop, bank share | 0.75% | 0.487% | S5 |
| Static IR drop, top share | 2.25% | 6.20% VSS, 4.55% VDD | S6, S8 |
| Clock slew at every tree pin, SDC limit | 60 ps | bank 48.5 ps; top 95.9 ps on the clock port's net | `make check-clock-slew` on R4 and R6 |
| Idle power over full load | at most 15% | 10.5% (5.67 of 53.83 mW, standard cells) | `make check-idle-power` on R4 and R6 |
| DRC, LVS | no marker | 0 at both levels, LVS passed | S5, S8 |
| Scan shift through every chain | every chain | 24 of 24 chains | `make check-scan` on R4 and R6 |
| Lines and branches covered | 90% | bank 100% and 100%; top 98.7% and 97.5% | S5, S6 |
| Mutants caught, bank draw | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | S5 |
| Mutants caught, top draw | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | S6 |
| Cells as placed, whole design | about 112,000 (estimate) | 101,916 without taps and fill | `make check-vt-share` on R4 and R6 |

Memory figures rest on typical-only views and are estimates.

Open, in the order of the next work:

- The top's static IR drop (6.20% against its 2.25% share): the M7 to M9
  straps, every 10.8 um, are too sparse for the banks' current (review row
  R9 stays open).
- The last shift-mode hold miss (0.4 ps) and six slews at the top, which
  the ECO round (run R7) left after repairing the rest; the make flow's ECO
  stage was run on a copy of the top's build for R7, not yet by `make top`
  from the start.
- Flat setup into `u_bank3` (-25.1 ps), where the bank's input hold buffers
  (up to 175 ps, from the zero minimum input delay of the bank's budget) add
  to the top's long crossbar wires, and the top's clock slew on the port's
  net, where the banks' clock buffers hang beside the port buffer.
- The sign-off comparison with the RTL, which differs on two registers
  (`u_clear_walker.walk_bank`, `u_apb_regs.u_core.acknowledge`) and two of
  `u_bank0`'s inputs, and has not been examined.
- The four-state reset simulation of the netlists leaves nine scan outputs
  unknown in functional mode, because those chains end on registers without
  reset.
- The bank's clock step adds about 2,800 hold buffers at the port and scan
  inputs (`runs/bank_clock_tree.rst`).
- The bank's control mutants reach their bar only with the bank-level
  testbench, which does not count at a release; three mutants of the top
  draw survive that change no output the interface specification defines.
- The locked planned sizes are twice the requirements' estimates
  (`signoff/pending`).

## Use

The tools are those of the machine image: Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD and OpenROAD-flow-scripts with its asap7 platform
(`$FLOW_HOME`), and the sign-off command `signoff`, which is the project's
sign-off. The platform is read in place and nothing of it is copied.

Test command (what `.ci/run` calls; 11 to 13 minutes from a clean clone at 4
to 8 threads, commits `53f079a` and `9186e28`):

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
