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

The routed top level (run R40, the release 1.4 build, whose layout equals
release 1.2's R36): the four banks as hardened blocks in the corners, the
band across the middle with the accumulate ports on the west edge, the two
staging buffers at its east end, and the APB, clock and scan pins in the
north channel. The picture was drawn from R36. The routed bank (run R35, the
same as R39) is in `runs/arf_bank.routed.png`.

The targets against the measured results of the release 1.4 build are
given in the following table, with release 1.1 beside them. They come
from one uninterrupted `make signoff` at commit `b520035`, started from a
fresh clone with an empty build folder (runs R39, R40, S34 and S35, record
in `runs/port_benches.rst`). Its final layouts are byte for byte those of
release 1.2 (`make signoff` at `b40b702`, runs R35, R36, S30 and S31) and
release 1.3 (R37, R38), and every layout figure below equals release 1.2's. Release 1.1's figures come from
`make signoff` at `b2afbe3` (R30, R31, S27, S28).

| Target | Limit | Release 1.4 (R39, R40), equal to release 1.2 | Release 1.1 (R30, R31) | Run |
|---|---|---|---|---|
| Setup at SS, bank, extracted | slack >= 0 at 1.000 ns | +21.5 ps, TNS 0; TT +140.2 ps, FF +203.6 ps | +53.0 ps | S34 |
| Hold, bank, extracted | slack >= 0 | +10.9 ps at FF; +10.4 ps at SS | +6.8 ps at FF | S34 |
| Setup at SS, top, extracted | slack >= 0 | +10.0 ps, TNS 0; TT +160.2 ps, FF +232.7 ps; shift +836.5 ps | +15.6 ps | S35 |
| Hold, top, extracted | slack >= 0 | +3.8 ps at worst (shift, FF); functional +14.6 ps at SS, +8.9 ps at FF | +5.4 ps | S35 |
| Port skew at port registers, SS | at most 50 ps | bank 23.4 ps, top 22.0 ps | 31.8, 18.2 ps | S34, S35 |
| Flat timing across both levels | slack >= 0 | setup at SS +8.3 ps (+8.3 ps into the banks); hold at SS +20.0 ps, at FF +6.2 ps; shift setup +836.5 ps, hold at SS +12.9 ps, at FF +5.1 ps | setup +10.7 ps, hold at FF +6.8 ps, shift hold at FF +6.5 ps | `make flat-timing` |
| Accumulates, chain adds, writeback rows per 1,000 cycles | 2,000, 1,000, 500 | 2,000, 1,000, 500 | the same | bench, S34 and S35 |
| Writeback latency to the staging write, farthest bank | at most 8 cycles | 8 | 8 | `make check-latency` |
| SLVT share of cells | at most 32% | bank 26.60%, top 9.05%, whole 21.00% | bank 26.89%, top 9.15%, whole 21.19% | `make check-vt-share` |
| Bank utilization | 52% within half a point | 52.14% | 50.48% (miss) | `make check-utilization` |
| Plain channel between banks | at most 12 um | 9.81 um | 9.81 um | `make check-utilization` |
| Die area | bank at most 10,900 um2, top at most 79,000 um2 | 10,511 um2 (144.72 x 72.63 um) and 76,505 um2 (301.44 x 253.80 um, 1.19:1) | 10,825 and 78,698 um2 | S34, S35 |
| Static IR drop, bank share 0.75%, top share 2.25% | per rail | bank 0.496% VDD, 0.485% VSS; top 1.297% VDD, 1.587% VSS | bank 0.476/0.485%, top 1.661/1.601% | S34, S35 |
| Clock slew at every tree pin, SDC limit | 60 ps | bank 57.3 ps, top 53.1 ps at SS | bank 52.5 ps, top 51.0 ps | `make check-clock-slew` |
| Transition at bank input pins | at most 100 ps | 90.2 ps at SS | 95.7 ps | S35 |
| Earliest register-launched arrival at the bank's `op_*` and `rst_n`, FF, both modes | at least the 30 ps budget | 33.5 ps routed; 32.3 ps at the clock step of R36 (not rerun on R40) | 31.5 and 31.9 ps | `make report-bank-inputs-cts`, `report-bank-inputs` |
| Idle power over full load | at most 15% | 10.73% (5.754 of 53.625 mW, standard cells) | 10.57% (5.669 of 53.618 mW) | `make check-idle-power` |
| DRC, LVS, router markers | no class of error beyond a stock block's | DRC passed at both levels (markers only in the 14 and 17 rules that stock blocks break too, not judged), LVS passed, router 0 | DRC and LVS passed, router 0 | S34, S35 |
| Scan shift through every chain | every chain | 24 of 24 chains | 24 of 24 | `make check-scan` |
| No control output unknown after reset | every output known | passed on the RTL and the final netlists | passed | `make check-xprop`, `check-xprop-netlist` |
| Bank clock gate rule of the specification, section 9 | every rule, all 64 register files, in every run | passed on the RTL and the final netlists, 12 of 12 runs each | not checked | `make check-gate-rules`, `check-gate-rules-netlist` |
| Hold buffers, whole design | at most 8,000 | **6,066**: each bank 868 (708 on `op_*` and `rst_n`, 39 on scan links), top 2,594 (2,308 on the accumulate inputs, 100 on scan links) | 5,159 | `make report-hold-buffers` |
| Standard-cell area, placed cells | reported | bank 2,320.2 um2, 15,934 cells; top 3,948.1 um2, 29,875 cells; whole 93,611 cells | bank 2,304.6 um2, 15,728; top 3,931.9 um2, 29,784; whole 92,696 | S34, S35, `make check-vt-share` |
| `make signoff` wall time | reported | 3 h 19 min (11,938 s, with the netlist gate rule check; release 1.3: 2 h 57 min) | 3 h 20 min | run log of R39 and R40 |
| Bank control mutants caught by the top-level testbench (release bar) | at least 14 of 20 | **13 of 20** (miss; release 1.3's 19 read the register file pins from inside the design and is withdrawn) | 13 of 20 | `signoff run --release` on R39 |

Memory figures rest on typical-only views and are estimates.

## Status

Release 1.4 is **signed off** by its normal runs. Its `make signoff` at
`b520035` gives **SIGNOFF PASS** at both levels (S34, 27 checks passed;
S35, 28 checks passed), flat timing passes in both modes at SS and FF, every
own check passes, `make check-gate-rules` included, and `signoff/pending`
holds no row. Its release runs do not pass: the bank's fails the control
mutant bar alone (13 of 20 by the top-level testbench against 14), and the
top's fails `levels` alone, which reads the bank's release report. Release
1.3's release-run pass is **withdrawn**: it rested on the top-level
testbench reading the register files' pins from inside the design, which the
sign-off bench rule forbids.

Open:

- The bank's release bar for control mutants, 13 of 20 against 14, as in
  releases 1.0 to 1.2. The seven survivors were traced at every top output
  on 44 runs and change none (Geoduck-ARF Verification Notes, section 4). The
  miss is listed here and not in `signoff/pending`, because the normal run's
  mutant check passes and a pending row under which nothing fails must be
  removed.
- The lane port, operand and copy gates and the return gate of each bank
  are not checked by `make check-gate-rules`, since no bank port or register
  file pin shows them.
- The bank's setup at SS fell from +53.0 ps (release 1.1) to +21.5 ps,
  traced to hold buffers on the `op_kind` stems (`runs/gate_rules.rst`,
  section 3). The fix is not built.
- Not run: a proof on bank mutant 104, a congestion picture of release 1.2's
  two core options, the layout without the top's clock port rule, and E4's
  routed check.

## Release 1.4

Release 1.4 is test work on release 1.2's design. The sign-off testbenches
observe the design at its ports alone: the register file models are plain
behavioural models again, and the top-level testbench is release 1.2's. The
bank clock gate rule of the Geoduck-ARF Specification, section 9, is checked
by the project's own `make check-gate-rules`, which binds probes into the
banks and register files, on the RTL in CI and on the final netlists in
`make signoff`. The RTL, constraints, flow and limits are release 1.2's. The
build of commit `b520035` is the release 1.4 build (runs R39, R40, S34 and
S35, record in `runs/port_benches.rst`), and its verdicts are given in the
following table.

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `arf_bank` | **SIGNOFF PASS** (S34, 27 checks) | SIGNOFF FAIL on the control mutants alone, 13 of 20 by the top-level testbench against a bar of 14 |
| `geoduck_arf` | **SIGNOFF PASS** (S35, 28 checks) | SIGNOFF FAIL on `levels` alone, which reads the bank's release report; its own mutant bars pass (28 of 30, 19 of 20) |

`make handoff` on the same build: all 30 views built and checked in 305 s, HANDOFF PASS.

## Release 1.3

Release 1.3 is test work on release 1.2's design. The specification's
clocking section states when each of a bank's 36 clock gates opens. The
register file models recorded their pins, and the top-level testbench
checked the rule at those pins in all four banks and every run. The RTL,
constraints, flow and limits are release 1.2's. The build of commit
`cd3f466` is the release 1.3 build, and its verdicts are given in the
following table. The release-run verdicts rested on the testbench reading
the register files' pins from inside the design, against the sign-off bench
rule, and are withdrawn. The normal verdicts stand as run.

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `arf_bank` | **SIGNOFF PASS** (S32) | SIGNOFF PASS as run, 28 checks, withdrawn; 19 of 20 control mutants by the top-level testbench through the register file pins |
| `geoduck_arf` | **SIGNOFF PASS** (S33) | SIGNOFF PASS as run, 29 checks, `levels` included, withdrawn |

`make handoff` on the same build: all 30 views built and checked in 319 s, HANDOFF PASS.

## Release 1.2

Release 1.2 was the signed-off release before release 1.3. It turns the area that release 1.1 saved into die area. The bank's
core is 80 sites narrower (144.72 x 72.09 um), 52% of release 1.1's final
cells, taps and macros; the cut was chosen over 8 rows off the port strip by
placement trials (P6 to P9). The top's outline follows (301.44 x 253.80 um).
The ECO rounds rebuffer only the nets that miss a limit on their extracted
wires, which was the cause of release 1.1's 95.7 ps bank input transition.
The bank input report fails below the bank's hold budget and reads the top
after its clock step too. The clock step's scan chain trace follows every
buffer branch of a link. The build of commit `b40b702` is the release 1.2
build, and its verdicts are given in the following table.

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `arf_bank` | **SIGNOFF PASS** (S30) | SIGNOFF FAIL on the control mutants only, 13 of 20 by the top-level testbench against a bar of 14, as in releases 1.0 and 1.1 |
| `geoduck_arf` | **SIGNOFF PASS** (S31) | SIGNOFF FAIL on `levels` only, which reads the bank's release report; every other check passed |

`make handoff` on the same build: all 30 views built and checked in 483 s, HANDOFF PASS.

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
build. It is not signed off, because its bank's utilization was 50.48%,
and its verdicts are given in
the following table.

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `arf_bank` | **SIGNOFF PASS** (S27) | SIGNOFF FAIL on the control mutants only, 13 of 20 by the top-level testbench against a bar of 14, as in release 1.0 |
| `geoduck_arf` | **SIGNOFF PASS** (S28) | SIGNOFF FAIL on `levels` only, which reads the bank's release report; every other check passed |

`make handoff` on the same build: all 30 views built and checked in 395 s, HANDOFF PASS.

## Release 1.0

Release 1.0 was the signed-off release before release 1.2. It was declared on commit `4df828e`,
and its RTL, constraints, flow and sign-off configuration are those of
commit `1f2defd`, whose `make signoff` (runs R26, R27, S23 and S24) gave
the release 1.0 figures of `runs/seventh_pass.rst`; it is built again by `make signoff` at that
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

RTL freeze: the RTL was frozen at commit `0c66b8b`. Commit `2c04443`
changed two top modules for a reason from the sign-off RTL comparison of
S8 (a constant register bit in the clear walker, and the APB core's state
machine, which synthesis re-encoded), and the later sign-off runs found the
comparison clean. The outlines of release 1.2, which the locked limits hold as goals, are:

| Level | Die (um) | Core (um) |
|---|---|---|
| `arf_bank` | 144.72 x 72.63 (10,511 um2, goal at most 10,900) | 144.72 x 72.09, from (0, 0.27) |
| `geoduck_arf` | 301.44 x 253.80 (76,505 um2, goal at most 79,000) | 299.28 x 253.26, from (1.08, 0.27) |

## Use

The tools are those of the machine image: Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD and OpenROAD-flow-scripts with its asap7 platform
(`$FLOW_HOME`), and the sign-off command `signoff`, which is the project's
sign-off. The platform is read in place and nothing of it is copied.

Test command (what `.ci/run` calls; 14 minutes from a clean clone at
commit `b520035` with `NUM_CORES=4` in the environment and an empty
`HOME`, beside a full run):

    make ci

The flow runs the bank with 8 threads and the top with 10, the counts that
the recorded runs used, since a run repeats its layout exactly only at the
same count; `NUM_CORES=N` on the command line sets both. A full
`make signoff` took 3 h 19 min here at `b520035`, 2 h 57 min at `cd3f466`, 3 h 40 min at
`b40b702`, 3 h 20 min at `b2afbe3` and 4 h 35 min at `1f2defd`.

Other targets:

| Target | What it does |
|---|---|
| `make bank`, `make top` | a level from RTL to GDS; the bank also writes its LEF and Liberty views, one corner a session |
| `make signoff` | both levels to GDS, `signoff run` on each, and every own check below; fails at the end if any step failed |
| `make early` | `signoff run --early` on both placed levels |
| `make check-floorplan` | the placed designs against the floorplan and scan targets |
| `make check-latency` | the writeback latency at the staging write, by an own simulation |
| `make check-xprop`, `check-xprop-netlist` | the four-state reset simulation of the RTL and of the final netlists |
| `make check-gate-rules`, `check-gate-rules-netlist` | the bank clock gate rule in the top-level testbench's runs, with probes bound into the banks and register files, on the RTL and on the final netlists |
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
| `tests/` | own check benches, the bank clock gate probes and monitor in `tests/gate_rules/`, and the bad inputs in `tests/cases/` |
