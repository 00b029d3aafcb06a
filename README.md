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

The routed top level (run R31, the release 1.1 build): the four banks as
hardened blocks in the corners, the band across the middle with the
accumulate ports on the west edge, the two staging buffers at its east end,
and the APB, clock and scan pins in the north channel. The routed bank (run
R30, the same layout as R28) is in `runs/arf_bank.routed.png`.

The targets against the measured results of the release 1.1 build are
given in the following table, with release 1.0 beside them. They come
from one uninterrupted `make signoff` at commit `b2afbe3`, started from a
fresh clone with an empty build folder (runs R30, R31, S27 and S28, record
in `runs/hold_recovery.rst`). Release 1.0's figures come from
`make signoff` at `1f2defd` (R26, R27, S23, S24).

| Target | Limit | Release 1.1 (R30, R31) | Release 1.0 (R26, R27) | Run |
|---|---|---|---|---|
| Setup at SS, bank, extracted | slack >= 0 at 1.000 ns | +53.0 ps, TNS 0; TT +157.8 ps, FF +215.9 ps | +20.5 ps | S27 |
| Hold, bank, extracted | slack >= 0 | +6.8 ps at FF; +12.0 ps at SS | +7.3 ps at FF | S27 |
| Setup at SS, top, extracted | slack >= 0 | +15.6 ps, TNS 0; TT +161.4 ps, FF +235.1 ps; shift +857.1 ps | +17.1 ps | S28 |
| Hold, top, extracted | slack >= 0 | +5.4 ps at worst (shift, FF); functional +15.3 ps at SS, +9.5 ps at FF | +6.0 ps | S28 |
| Port skew at port registers, SS | at most 50 ps | bank 31.8 ps, top 18.2 ps | 30.0, 24.4 ps | S27, S28 |
| Flat timing across both levels | slack >= 0 | setup at SS +10.7 ps (+14.1 ps into the banks); hold at SS +19.1 ps, at FF +6.8 ps; shift setup +857.1 ps, hold at SS +11.9 ps, at FF +6.5 ps | setup +12.6 ps, hold at FF +7.3 ps, shift hold at FF +7.3 ps (rerun with the Liberty copies) | `make flat-timing` |
| Accumulates, chain adds, writeback rows per 1,000 cycles | 2,000, 1,000, 500 | 2,000, 1,000, 500 | the same | bench, S27 and S28 |
| Writeback latency to the staging write, farthest bank, counts 1 and 64 | at most 8 cycles | 8 for every bank, count and mode | 8 | `make check-latency` |
| SLVT share of cells | at most 32% | bank 26.89%, top 9.15%, whole 21.19% | bank 23.38%, top 8.84%, whole 19.00% | `make check-vt-share` |
| Bank utilization | 52% within one point | **50.48% (miss)** | 52.05% | `make check-utilization` |
| Plain channel between banks | at most 12 um | 9.81 um | 9.81 um | `make check-utilization` |
| Die area | bank at most 10,900 um2, top at most 79,000 um2 | 10,825 um2 and 78,698 um2 | the same | S27, S28 |
| Static IR drop, bank share 0.75%, top share 2.25% | per rail | bank 0.476% VDD, 0.485% VSS; top 1.661% VDD, 1.601% VSS | bank 0.453/0.485%, top 1.665/1.605% | S27, S28 |
| Clock slew at every tree pin, SDC limit | 60 ps | bank 52.5 ps, top 51.0 ps at SS | bank 48.1 ps, top 48.8 ps | `make check-clock-slew` |
| Transition at bank input pins | at most 100 ps | 95.7 ps at SS | 80.7 ps | S28 |
| Idle power over full load | at most 15% | 10.57% (5.669 of 53.618 mW, standard cells) | 10.23% (5.611 of 54.860 mW) | `make check-idle-power` |
| DRC, LVS, router markers | no marker | 0 at both levels (sampled windows), LVS passed, router 0 | the same | S27, S28 |
| Scan shift through every chain | every chain | 24 of 24 chains | 24 of 24 | `make check-scan` |
| No control output unknown after reset | every output known | passed on the RTL and the final netlists | passed | `make check-xprop`, `check-xprop-netlist` |
| Lines and branches covered | 90% | bank 100% and 100%; top 98.7% and 97.5% | the same | S27, S28 |
| Hold buffers, whole design | at most 8,000 | **5,159**: each bank 682 (572 on `op_*` and `rst_n`, 40 on scan links), top 2,431 (2,242 on the accumulate inputs, 95 on scan links) | 15,982: each bank 3,020, top 3,902 | `make report-hold-buffers` |
| Standard-cell area, placed cells | reported | bank 2,304.6 um2, 15,728 cells; top 3,931.9 um2, 29,784 cells; whole 92,696 cells | bank 2,473.3 um2, 18,061; top 4,016.5 um2, 31,193; whole 103,437 | S27, S28 |
| `make signoff` wall time | reported | 3 h 20 min (12,029 s) | 4 h 35 min | run log of R30 and R31 |

Memory figures rest on typical-only views and are estimates.

## Status

Release 1.1 is **not signed off**. Its `make signoff` at `b2afbe3` gives
**SIGNOFF PASS** at both levels (S27, 27 checks passed; S28, 28 checks
passed), flat timing passes in both modes at SS and FF, and every own
check passes except one, which stands in `signoff/pending`:

- The bank's utilization fell to 50.48% with its cells (682 hold buffers
  against 3,020) at the unchanged outline, against 52% within one point.
  Release 1.1 keeps the outlines, so the figure stands until the bank's
  core is resized, which would also move the top's channels.

Release 1.0 (below) remains the signed-off release.

## Release 1.1

Release 1.1 removes the hold buffers that the design does not need. The
bank's operation inputs get a hold budget of 30 ps from the top (the top's
registers launch them at least 31.9 ps after the bank's mean clock arrival
at FF), the scan chains are ordered by clock branch at placement and by
clock leaf at the clock step, the top's clock port nets get a spacing rule
of their own on M4 to M6, and the ECO repair estimates the nets that it
makes or changes (the cause of R27's 23.3 ps setup loss). The project's own
flat timing and clock slew checks now read clock gate Liberty copies, since
on the kit's files they had left every gated register untimed in shift
mode. The top's clock step moves a tree buffer to its loads again after
splitting load groups, which took the row output tree's slew from 89.8 ps
(R29) to under 50 ps. The build of commit `b2afbe3` is the release 1.1
build. It is not signed off (see Status), and its verdicts are given in
the following table.

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `arf_bank` | **SIGNOFF PASS** (S27) | SIGNOFF FAIL on the control mutants only, 13 of 20 by the top-level testbench against a bar of 14, as in release 1.0 |
| `geoduck_arf` | **SIGNOFF PASS** (S28) | SIGNOFF FAIL on `levels` only, which reads the bank's release report; every other check passed |

`make handoff` on the same build: all 30 views built and checked in 395 s, HANDOFF PASS.

## Release 1.0

Release 1.0 is the signed-off release. It was declared on commit `4df828e`,
and its RTL, constraints, flow and sign-off configuration are those of
commit `1f2defd`, whose `make signoff` (runs R26, R27, S23 and S24) gave
the release 1.0 column above; it is built again by `make signoff` at that
commit. `make handoff` built all 30 hand-off views from that run's final
databases, and its check passed.

`signoff run --release` on the same build gives **SIGNOFF FAIL** at both
levels, on one bar. At a release only the design's own bench counts, which
for the bank is the top-level testbench, and it catches 13 of the bank's
20 control mutants against a bar of 14. The seven survivors are terms of
the bank's clock-gate enables and the reset of `valid_b0`, which the top
drives only after its own reset has stopped every operation; the reasons
were worked out from the RTL and not proven. The top's release run fails
only `levels`, which reads the bank's release report. The bank's own
testbench, which counts in the normal sign-off run, catches three of the
seven. The survivors and their reasons are in `runs/seventh_pass.rst`.

Open:

- Release 1.1's bank utilization (50.48% against 52% within one point),
  listed in `signoff/pending`.
- Release 1.1's transition at the bank input pins reads 95.7 ps at SS
  (`u_bank3/op_addend[384]`) against a limit of 100 ps, 15.8 ps more than
  in R29.
- The release bar on the bank's control mutants (13 of 20 by the
  top-level testbench, bar 14), unchanged since the testbench is locked.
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

Test command (what `.ci/run` calls; 12 minutes from a clean clone at
commit `26030f8` with `NUM_CORES=4` in the environment and an empty
`HOME`):

    make ci

The flow runs the bank with 8 threads and the top with 10, the counts that
the recorded runs used, since a run repeats its layout exactly only at the
same count; `NUM_CORES=N` on the command line sets both. A full
`make signoff` took 3 h 20 min here at `b2afbe3` (the bank with its
sign-off run 41 minutes, the top's synthesis and placement 7 minutes, its
clock step 19 minutes, its routing 47 minutes, its one ECO round 28
minutes, its finish 6 minutes, its sign-off run 28 minutes, and the own
checks 24 minutes), against 4 h 35 min at `1f2defd`.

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
| `make report-hold-buffers` | the hold buffers of each level by the stage that inserted them, the endpoints that they delay and the driver at the root of their chain |
| `make report-scan-links` | every scan link of both levels at FF by clock branch, with its skew and hold buffers |
| `make report-bank-inputs` | the top's register-launched arrival at each bank's operation inputs against the bank's mean clock arrival, flat, at FF and SS; fails where an input arrives before the bank's hold budget at FF |
| `make report-bank-inputs-cts` | the same on the top's clock step database, with placement-estimated parasitics |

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
