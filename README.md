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

The routed top level of run R45, the release 1.5 build: the four banks as
hardened blocks in the corners, the band across the middle with the
accumulate ports on the west edge, the two staging buffers at its east end,
and the APB, clock and scan pins in the north channel. The routed bank of
run R44 is in `runs/arf_bank.routed.png`.

The targets against the measured results of the release 1.5 build are given
in the following table, with release 1.4 beside them. Release 1.5's figures
come from one `make signoff` at commit `111168a`, started from a fresh clone
with an empty build folder (runs R44, R45, S39 and S40, record in
`runs/cadence_clear.rst`), and from the reports run on that build
afterwards. Release 1.4's come from `make signoff` at `b520035` (R39, R40,
S34 and S35).

| Target | Limit | Release 1.5 (R44, R45) | Release 1.4 (R39, R40) | Run |
|---|---|---|---|---|
| Setup at SS, bank, extracted | slack >= 0 at 1.000 ns | +86.2 ps, TNS 0; TT +181.7 ps, FF +233.3 ps | +21.5 ps | S39 |
| Hold, bank, extracted | slack >= 0 | +10.2 ps at FF; +13.0 ps at SS | +10.9 ps at FF; +10.4 ps at SS | S39 |
| Setup at SS, top, extracted | slack >= 0 | +11.3 ps, TNS 0; TT +160.1 ps, FF +235.5 ps; shift +846.4 ps | +10.0 ps | S40 |
| Hold, top, extracted | slack >= 0 | +5.7 ps at worst (shift, FF); functional +14.0 ps at SS, +10.7 ps at FF | +3.8 ps; functional +14.6, +8.9 ps | S40 |
| Port skew at port registers, SS | at most 50 ps | bank 29.7 ps, top 27.3 ps | 23.4, 22.0 ps | S39, S40 |
| Flat timing across both levels | slack >= 0 | setup at SS +11.2 ps (+11.9 ps into the banks); hold at SS +12.4 ps, at FF +9.0 ps; shift setup +846.4 ps, hold at SS +5.3 ps, at FF +4.0 ps | setup +8.3 ps; hold +20.0, +6.2 ps; shift hold +12.9, +5.1 ps | `make flat-timing` |
| Accumulates, chain adds, writeback rows per 1,000 cycles | 2,000, 1,000, 500 | 2,000, 1,000, 500; 500 for every count with both ports on other rows of the bank read | 2,000, 1,000, 500; 334 for one-row requests beside busy ports | bench, S39 and S40 |
| Writeback latency to the staging write, farthest bank | at most 8 cycles | 8 | 8 | `make check-latency` |
| SLVT share of cells | at most 32% | bank 26.67%, top 12.51%, whole 22.10% | 26.60%, 9.05%, 21.00% | `make check-vt-share` |
| Bank utilization | 52% within half a point | 52.12% | 52.14% | `make check-utilization` |
| Plain channel between banks | at most 12 um | 9.81 um | 9.81 um | `make check-utilization` |
| Die area | bank at most 10,900 um2, top at most 79,000 um2 | 10,511 um2 (144.72 x 72.63 um) and 76,505 um2 (301.44 x 253.80 um, 1.19:1) | the same | S39, S40 |
| Static IR drop, bank share 0.75%, top share 2.25% | per rail | bank 0.496% VDD, 0.485% VSS; top 1.297% VDD, 1.587% VSS | the same | S39, S40 |
| Clock slew at every tree pin, SDC limit | 60 ps | **bank 60.3 ps at SS (miss)**, 56.5 ps at TT; top 51.8 ps | 57.3, 53.1 ps | `make check-clock-slew` |
| Transition at bank input pins | at most 100 ps | 99.2 ps at SS | 90.2 ps | S40 |
| Earliest register-launched arrival at the bank's `op_*` and `rst_n`, FF, both modes | at least the 30 ps budget | 33.0 ps routed (`u_bank0/op_addend[384]`); 32.5 ps at the clock step | 33.5 ps routed | `make report-bank-inputs`, `report-bank-inputs-cts` |
| Idle power over full load | at most 15% | 10.69% (5.782 of 54.101 mW, standard cells) | 10.73% | `make check-idle-power` |
| DRC, LVS, router markers | no class of error beyond a stock block's | DRC passed at both levels (markers only in the 14 rules that stock blocks break too, not judged), LVS passed, router 0 | the same | S39, S40 |
| Scan shift through every chain | every chain | 24 of 24 chains | 24 of 24 | `make check-scan` |
| No control output unknown after reset | every output known | passed on the RTL and the final netlists | passed | `make check-xprop`, `check-xprop-netlist` |
| Bank clock gate rule of the specification, section 9 | every rule, all 64 register files, in every run | RTL 12 of 12 runs (CI); **final netlists 11 of 12 (miss)**, `+test=random +seed=1` fails in the bench itself | 12 of 12 each | `make check-gate-rules`, `check-gate-rules-netlist` |
| Hold buffers, whole design | at most 8,000 | **5,988**: each bank 837 (680 on `op_*` and `rst_n`, none on a gate enable stem, 35 on scan links), top 2,640 (2,453 on the accumulate inputs, 90 on scan links) | 6,066 | `make report-hold-buffers` |
| Standard-cell area, placed cells | reported | bank 2,318 um2, 15,903 cells; top 3,986.2 um2, 30,365 cells; whole 93,977 cells | bank 2,320.2 um2, 15,934; top 3,948.1 um2, 29,875; whole 93,611 | S39, S40, `make check-vt-share` |
| `make signoff` wall time | reported | 3 h 0 min (10,810 s) | 3 h 19 min | run log of R44 and R45 |
| Bank control mutants caught by the top-level testbench (release bar) | at least 14 of 20 | 13 of 20 (miss, the figure of S39's note; no release run was made) | 13 of 20 | S39 |

Memory figures rest on typical-only views and are estimates.

## Status

Release 1.6 is **signed off**. One `make signoff` at commit `3949e8e`,
from a fresh clone with an empty build folder (runs R47, R48, S42 and S43,
13,034 s, record in `runs/stall_slew_bench.rst`), gives **SIGNOFF PASS** at
both levels (27 and 28 checks), flat timing passes (setup +12.6 ps at SS,
hold +19.3 ps at SS), and every own check passes, `make
check-gate-rules-netlist` (12 of 12 runs) and `make check-clock-slew` (bank
44.9 ps, top 55.0 ps at SS) included. `signoff/pending` is empty. Top setup
+19.2 ps and hold +6.6 ps (S43); bank +88.1 ps and +8.4 ps (S42); idle
power 10.62%; mutants top 28 of 30 and 19 of 20, bank 29 of 30 and 16 of 20.
CI passed at `3949e8e` in 780 s.

The target table below still gives release 1.5's figures (R44, R45), and
the pictures are R44's and R45's; the release 1.6 figures not listed in
this section were not read from the build.

Open:

- `make handoff` on the release 1.6 build was started and its result not
  read.
- The bank's release bar for control mutants, 13 of 20 against 14 (release
  1.5's figure). No release run was made.
- The lane port, operand and copy gates and the return gate of each bank
  are not checked by `make check-gate-rules`.
- No ECO script or patch is kept outside the flow; the ECO rounds run in
  every build.

## Releases

Each release's build, runs and verdicts are given in the following table.
The records hold the figures and the changes.

| Release | Build | Runs | `signoff run` | `signoff run --release` | Record |
|---|---|---|---|---|---|
| 1.6 | `3949e8e` | R47, R48, S42, S43 | **SIGNOFF PASS** at both levels, every own check passes | not run | `runs/stall_slew_bench.rst` |
| 1.5 | `111168a` | R44, R45, S39, S40 | **SIGNOFF PASS** at both levels; two own checks fail | not run | `runs/cadence_clear.rst` |
| 1.4 | `b520035` | R39, R40, S34, S35 | **SIGNOFF PASS** at both levels, every own check passes | bank FAIL on control mutants alone (13 of 20); top FAIL on `levels` alone | `runs/port_benches.rst` |
| 1.3 | `cd3f466` | R37, R38, S32, S33 | **SIGNOFF PASS** at both levels | PASS as run, withdrawn (the bench read register file pins inside the design) | `runs/gate_rules.rst` |
| 1.2 | `b40b702` | R35, R36, S30, S31 | **SIGNOFF PASS** at both levels, every own check passes | bank FAIL on control mutants alone; top FAIL on `levels` alone | `runs/outline_recovery.rst` |
| 1.1 | `b2afbe3` | R30, R31, S27, S28 | **SIGNOFF PASS** at both levels; bank utilization 50.48% (miss) | bank FAIL on control mutants alone; top FAIL on `levels` alone | `runs/hold_recovery.rst` |
| 1.0 | `1f2defd` (declared on `4df828e`) | R26, R27, S23, S24 | **SIGNOFF PASS** at both levels | bank FAIL on control mutants alone; top FAIL on `levels` alone | `runs/seventh_pass.rst` |

Release 1.5 changes the design. A writeback row waits only for the
accumulates ahead of its request to its own index, so the cadence holds
beside busy ports. The accumulate ports accept nothing from a clear command
until its walk ends, so that no accepted accumulate waits through a walk,
where a core reset would lose it. The bank's control port gate is clocked at
the bank's mean and its gate enable stems carry no hold buffer. The CI gate
judges `check_setup` in shift mode as well. `make handoff` on the build:
all 30 views built and checked in 363 s, HANDOFF PASS. The flow changes
of commits `72bf890` to `3e3e44b` are in the build; their earlier runs R41
to R43 are recorded in `runs/port_gate_clock.rst`. No ECO script or patch
is kept outside the flow.

RTL freeze: the RTL was frozen at commit `0c66b8b`. Commit `2c04443`
changed two top modules for a reason from the sign-off RTL comparison of
S8, and release 1.5 mends the writeback sequencer, the clear walker and the
skid buffers. The outlines, which the locked limits hold as goals, are:

| Level | Die (um) | Core (um) |
|---|---|---|
| `arf_bank` | 144.72 x 72.63 (10,511 um2, goal at most 10,900) | 144.72 x 72.09, from (0, 0.27) |
| `geoduck_arf` | 301.44 x 253.80 (76,505 um2, goal at most 79,000) | 299.28 x 253.26, from (1.08, 0.27) |

## Use

The tools are those of the machine image: Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD and OpenROAD-flow-scripts with its asap7 platform
(`$FLOW_HOME`), and the sign-off command `signoff`, which is the project's
sign-off. The platform is read in place and nothing of it is copied.

Test command (what `.ci/run` calls; 15 minutes from a clean clone at
commit `111168a` with `NUM_CORES=4` in the environment and an empty
`HOME`, beside a full run):

    make ci

The flow runs the bank with 8 threads and the top with 10, the counts that
the recorded runs used, since a run repeats its layout exactly only at the
same count; `NUM_CORES=N` on the command line sets both. A full
`make signoff` took 3 h 0 min here at `111168a` and 3 h 19 min at
`b520035`.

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
