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

The routed top level (run R23): the four banks as hardened blocks in the
corners, the band across the middle with the accumulate ports on the west
edge, the two staging buffers at its east end, and the APB, clock and scan
pins in the north channel. The routed bank (run R22) is in
`runs/arf_bank.routed.png`.

The targets against the measured results are given in the following table.
The bank's figures come from run R22, built by `make bank` at commit
`658eaa2`, and the top's from run R23, built by `make top` at commit
`06164bd` in the same build folder; the sign-off runs S19 and S20 and the
own checks are the steps of `make signoff`, run one by one on them
(records in `runs/fifth_pass.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, bank, extracted | slack >= 0 at 1.000 ns | +19.5 ps, TNS 0; TT +148.0 ps, FF +216.0 ps | S19 |
| Hold, bank, extracted | slack >= 0 | +7.7 ps at FF; +28.8 ps at SS | S19 |
| Setup at SS, top, extracted | slack >= 0 | **-2.4 ps** at 1 of 10,572 endpoints (`u_skid0.valid0` to `u_bank3/op_addend[320]`); TT +174.8 ps, FF +248.9 ps; shift +852.7 ps | S20 |
| Hold, top, extracted | slack >= 0 | +6.7 ps at worst (shift, FF); functional +16.8 ps at SS, +11.7 ps at FF | S20 |
| Port skew at the top's port registers, SS | at most 50 ps | **56.1 ps** at 52 of 2,486 registers; TT 39.2 ps, FF 29.6 ps | S20 |
| Flat timing across both levels | slack >= 0 | **setup at SS -3.9 ps** at 1 endpoint (into bank 3), out of the banks +142.6 ps; hold at SS +19.9 ps, at FF +6.8 ps; shift setup +852.7 ps, **hold at FF -2.9 ps** at 1 endpoint (`wbrow_ready`), +26.0 ps at SS | `make flat-timing` on R22 and R23 |
| Bank registers against the top's mean, end of the clock step | balanced | -1.4 to +0.9 ps at SS, -3.1 to -0.1 ps at FF (R21: -27.0 to +28.1 ps at SS) | R23 |
| Accumulates per 1,000 cycles | at least 2,000 | 2,000 | bench, S19 and S20 |
| Chain adds per 1,000 cycles | at least 1,000 | 1,000 | bench, S19 and S20 |
| Writeback rows per 1,000 cycles | at least 500 | 500 | bench, S19 and S20 |
| Writeback latency to the staging write, farthest bank, counts 1 and 64 | at most 8 cycles | 8 for every bank, count and mode | `make check-latency` at `06164bd` |
| SLVT share of cells | at most 32% | bank 23.37%, top 8.82%, whole 18.99% | `make check-vt-share` on R22 and R23 |
| Bank utilization | 52% within one point | 52.06% | `make check-utilization` on R22 and R23 |
| Plain channel between banks | at most 12 um | 9.81 um | `make check-utilization` on R22 and R23 |
| Die area | bank at most 10,900 um2, top at most 79,000 um2 | 10,825 um2 and 78,698 um2 | S19, S20 |
| Static IR drop, bank share | 0.75% | 0.453% VDD, 0.485% VSS | S19 |
| Static IR drop, top share | 2.25% | 1.665% VDD, 1.605% VSS | S20 |
| Clock slew at every tree pin, SDC limit | 60 ps | bank 50.1 ps at SS; top **62.5 ps** at the `clk` port buffer's input at SS, the only pin over | `make check-clock-slew` on R22 and R23 |
| Bank input pins over 100 ps transition | none | none | S20 |
| Idle power over full load | at most 15% | 10.3% (5.64 of 54.87 mW, standard cells) | `make check-idle-power` on R22 and R23 |
| DRC, LVS, router markers | no marker | 0 at both levels (sampled windows), LVS passed; the detailed router's own count 0 at both levels | S19, S20, R22, R23 |
| Scan shift through every chain | every chain | 24 of 24 chains | `make check-scan` on R22 and R23 |
| No control output unknown after reset, netlists | every output known | passed | `make check-xprop-netlist` on R22 and R23 |
| Lines and branches covered | 90% | bank 100% and 100%; top 98.7% and 97.5% | S19, S20 |
| Hold buffers, top | reported | 3,866: 3,097 by the end of the clock step, 494 at global routing and 275 in the ECO rounds (R21: 4,544, with 1,153 in its ECO round), most in front of the accumulate skid buffers, whose inputs have a minimum input delay of 0 | `make report-hold-buffers` on R23 |
| Cells as placed, whole design | about 112,000 (estimate) | 103,468 as sign-off counts placed cells (four banks of 18,068, top 31,196) | S19, S20 |

Memory figures rest on typical-only views and are estimates.

## Status

The design is **not signed off**: no single `make signoff` from an empty
build folder has yet given SIGNOFF PASS at both levels with every own check
passing.

- The bank gives **SIGNOFF PASS** with 27 checks passed (run S19 on
  R22), on its new outline of 10,825 um2 at 52.06% utilization.
- The top gives **SIGNOFF FAIL** with 26 checks passed (run S20 on R23):
  setup at SS misses by 2.4 ps at one endpoint, from the accumulate skid
  buffer into bank 3 (open, listed in `signoff/pending`), and the port skew
  at SS is 56.1 ps against 50 ps at 52 of the writeback sequencer's port
  registers (failed, now listed). The input paths that failed S17 by
  34.0 ps pass, no bank input pin is over its transition limit, the
  router left no marker, and hold, IR drop, DRC and LVS pass.
- Flat timing fails at two endpoints: setup at SS by 3.9 ps on the same
  path into bank 3, and hold in shift mode at FF by 2.9 ps from
  `wbrow_ready`. The banks' register arrival is balanced to the top's
  mean within 3.1 ps at SS and FF at the clock step.
- The own clock slew check fails at one pin, the `clk` port buffer's input
  at 62.5 ps at SS. The other own checks pass: writeback latency 8 cycles,
  scan 24 of 24 chains, the reset simulations of RTL and netlists, SLVT
  share, utilization and channels, and idle power at 10.3%.

Open, in the order of the next work:

- The top's setup miss of 2.4 ps into bank 3 and flat timing's two misses
  (3.9 ps setup, 2.9 ps shift hold). The ECO rounds met each setup miss
  on estimated wires and found it a few ps short after routing, so a
  round needs margin on the nets that it creates, or a third round.
- The port skew of 56.1 ps at SS at the writeback sequencer's port
  registers, and the `clk` port buffer's input slew of 62.5 ps at SS;
  neither cause has been traced.
- One `make signoff` from an empty build folder on a single commit, which
  the fifth pass did not run: the bank and top were built by `make bank`
  and `make top` and signed off step by step.
- Release 1.0 is not declared. `make handoff` built and checked all 30
  hand-off views on R22 and R23 (top GDS 88.1 MB, top Liberty 1.05 MB a
  corner), but the release rests on the single `make signoff` above.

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

Test command (what `.ci/run` calls; 15 minutes from a clean clone at
commit `aaf619c`):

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
