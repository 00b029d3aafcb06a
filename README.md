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

The routed top level (run R25, finished from its second ECO round): the four banks as hardened blocks in the
corners, the band across the middle with the accumulate ports on the west
edge, the two staging buffers at its east end, and the APB, clock and scan
pins in the north channel. The routed bank (run R24) is in
`runs/arf_bank.routed.png`.

The targets against the measured results are given in the following table.
The bank's figures come from run R24 and the top's from run R25, both built
by one `make signoff` at commit `72cad73` from an empty build folder. That
run signed off the bank (S21), but the top's third ECO round stopped with
an error, so R25 was finished by hand from its second ECO round's output
and signed off (S22) with the own checks at commit `14d3edd` (records in
`runs/sixth_pass.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, bank, extracted | slack >= 0 at 1.000 ns | +20.5 ps, TNS 0; TT +146.3 ps, FF +214.3 ps | S21 |
| Hold, bank, extracted | slack >= 0 | +7.3 ps at FF; +28.0 ps at SS | S21 |
| Setup at SS, top, extracted | slack >= 0 | **-3.9 ps** at 2 of 10,572 endpoints (`wbreq_count[1]` to `u_wb_sequencer.current_left[5]`, TNS -4.7 ps); TT +159.2 ps, FF +242.3 ps; shift +852.5 ps | S22 |
| Hold, top, extracted | slack >= 0 | +6.8 ps at worst (shift, FF); functional +15.6 ps at SS, +11.9 ps at FF | S22 |
| Port skew at the top's port registers, SS | at most 50 ps | 25.0 ps, 0 of 2,486 registers over; TT 20.9 ps, FF 19.0 ps (S20: 56.1 ps) | S22 |
| Flat timing across both levels | slack >= 0 | **setup at SS -10.2 ps** at 2 endpoints (`wbreq_count[1]` into the writeback sequencer), into the banks +12.9 ps, out of them +66.6 ps; hold at SS +21.2 ps, at FF +7.3 ps; shift setup +852.5 ps, hold at FF +4.2 ps, at SS +16.3 ps | `make flat-timing` on R24 and R25 |
| Bank registers against the top's mean, end of the clock step | balanced | +0.2 to +2.6 ps at SS, -1.9 to +1.5 ps at FF (R21: -27.0 to +28.1 ps at SS) | R25 |
| Accumulates per 1,000 cycles | at least 2,000 | 2,000 | bench, S21 and S22 |
| Chain adds per 1,000 cycles | at least 1,000 | 1,000 | bench, S21 and S22 |
| Writeback rows per 1,000 cycles | at least 500 | 500 | bench, S21 and S22 |
| Writeback latency to the staging write, farthest bank, counts 1 and 64 | at most 8 cycles | 8 for every bank, count and mode | `make check-latency` at `72cad73` |
| SLVT share of cells | at most 32% | bank 23.38%, top 8.85%, whole 19.00% | `make check-vt-share` on R24 and R25 |
| Bank utilization | 52% within one point | 52.05% | `make check-utilization` on R24 and R25 |
| Plain channel between banks | at most 12 um | 9.81 um | `make check-utilization` on R24 and R25 |
| Die area | bank at most 10,900 um2, top at most 79,000 um2 | 10,825 um2 and 78,698 um2 | S21, S22 |
| Static IR drop, bank share | 0.75% | 0.453% VDD, 0.485% VSS | S21 |
| Static IR drop, top share | 2.25% | 1.665% VDD, 1.605% VSS | S22 |
| Clock slew at every tree pin, SDC limit | 60 ps | bank 48.1 ps, top 48.2 ps, both at SS (R23: 62.5 ps at the `clk` port buffer's input) | `make check-clock-slew` on R24 and R25 |
| Bank input pins over 100 ps transition | none | none | S22 |
| Idle power over full load | at most 15% | 10.2% (5.61 of 54.86 mW, standard cells) | `make check-idle-power` on R24 and R25 |
| DRC, LVS, router markers | no marker | 0 at both levels (sampled windows), LVS passed; the detailed router's own count 0 at both levels | S21, S22, R24, R25 |
| Scan shift through every chain | every chain | 24 of 24 chains | `make check-scan` on R24 and R25 |
| No control output unknown after reset, netlists | every output known | passed | `make check-xprop-netlist` on R24 and R25 |
| Lines and branches covered | 90% | bank 100% and 100%; top 98.7% and 97.5% | S21, S22 |
| Hold buffers, top | reported | 3,884 hold buffers in R25's final netlist, counted by instance name; `make report-hold-buffers`, which splits them by stage, was not run on R25 (R23: 3,866) | R25 |
| Cells as placed, whole design | about 112,000 (estimate) | 103,414 as sign-off counts placed cells (four banks of 18,061, top 31,170) | S21, S22 |

Memory figures rest on typical-only views and are estimates.

## Status

The design is **not signed off**: no single `make signoff` from an empty
build folder has yet given SIGNOFF PASS at both levels with every own check
passing.

- `make signoff` ran at `72cad73` from an empty build folder. The bank
  gives **SIGNOFF PASS** with 27 checks passed (run S21 on R24). The top's
  build stopped in its third ECO repair round with RSZ-0074, in the
  resizer's second slew repair, and the run's later steps failed on the
  missing final files.
- R25 was finished by hand from its second ECO round's output. It gives
  **SIGNOFF FAIL** with 27 checks passed (run S22): setup at SS misses by
  3.9 ps at 2 endpoints, from `wbreq_count[1]` into the writeback
  sequencer, where the ECO rounds put three hold buffers on an input path
  of 450 ps budget (open, listed in `signoff/pending`). The port skew
  that failed S20 (56.1 ps) reads 25.0 ps, and hold, clocks, IR drop,
  DRC, LVS and routing pass.
- Flat timing fails setup at SS by 10.2 ps on the same input path; flat
  hold passes in both modes (shift at FF +4.2 ps, -2.9 ps in R22/R23).
- The own clock slew check passes (top 48.2 ps at SS); R23's 62.5 ps at
  the `clk` port buffer's input came from coupling to `prdata[15]` routed
  beside the port's net, and the flow keeps no neighbour off that net, so
  a later route can repeat it. Scan, the netlist reset simulation and the
  writeback latency pass; the other own checks' rows name their runs.

Open, in the order of the next work:

- The ECO repair's stop (RSZ-0074 at `net12563` in its second slew
  repair, not cleared by ending and restarting the incremental global
  route), and the 89 routing markers that the round left when it went on
  past the stop; until then the flow cannot end the top's ECO stage
  whenever a third round is needed.
- The setup miss on the writeback request inputs (-3.9 ps, flat
  -10.2 ps), which the flow's -10 ps minimum input delay on those inputs
  brought back; the flow needs a hold margin there that does not cost the
  450 ps setup budget, or the margin only on `wbrow_ready` and the scan
  inputs.
- One `make signoff` from an empty build folder on a single commit that
  passes.
- Release 1.0 is not declared. `make handoff` built and checked all 30
  hand-off views on R22 and R23, and was not run on R24 and R25.

RTL freeze: the RTL was frozen at commit `0c66b8b`. Commit `2c04443`
changed two top modules for a reason from the sign-off RTL comparison of
S8 (a constant register bit in the clear walker, and the APB core's state
machine, which synthesis re-encoded), and the later sign-off runs found the
comparison clean. The outlines, which the locked limits hold as goals, are:

| Level | Die (um) | Core (um) |
|---|---|---|
| `arf_bank` | 149.04 x 72.63 (10,825 um2, goal at most 10,900) | 149.04 x 72.09, from (0, 0.27) |
| `geoduck_arf` | 310.08 x 253.80 (78,698 um2, goal at most 79,000) | 307.92 x 253.26, from (1.08, 0.27) |

## Use

The tools are those of the machine image: Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD and OpenROAD-flow-scripts with its asap7 platform
(`$FLOW_HOME`), and the sign-off command `signoff`, which is the project's
sign-off. The platform is read in place and nothing of it is copied.

Test command (what `.ci/run` calls; 17 minutes from a clean clone at
commit `72cad73` with `NUM_CORES=4`):

    make ci

The flow runs the bank with 8 threads and the top with 10, the counts that
the recorded runs used, since a run repeats its layout exactly only at the
same count; `NUM_CORES=N` on the command line sets both. A full
`make signoff` takes about five hours here (bank about 50 minutes, the
top's routing about an hour and its ECO rounds up to two hours).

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
| `make handoff` | after `make signoff`: GDS, LEF, Liberty at three corners, netlists, SPEF and standalone SDC of both levels in `build/handoff`, and a check that names any view missing, empty or unresolved |
| `make report-hold-buffers` | the hold buffers of each level by the stage that inserted them and the endpoints that they delay |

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
