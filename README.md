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

The routed top level of run R48, the release 1.6 build: the four banks as
hardened blocks in the corners, the band across the middle with the
accumulate ports on the west edge, the two staging buffers at its east end,
and the APB, clock and scan pins in the north channel. The routed bank of
run R47 is in `runs/arf_bank.routed.png`.

The targets against the measured results of the release 1.6 build are given
in the following table, with release 1.5 beside them. Release 1.6's figures
come from one `make signoff` at commit `3949e8e`, started from a fresh clone
with an empty build folder (runs R47, R48, S42 and S43, record in
`runs/stall_slew_bench.rst`), and from the reports run on that build
afterwards. Release 1.5's come from `make signoff` at `111168a` (R44, R45,
S39 and S40).

| Target | Limit | Release 1.6 (R47, R48) | Release 1.5 (R44, R45) | Run |
|---|---|---|---|---|
| Setup at SS, bank, extracted | slack >= 0 at 1.000 ns | +88.1 ps, TNS 0; TT +183.9 ps, FF +234.6 ps | +86.2 ps | S42 |
| Hold, bank, extracted | slack >= 0 | +8.4 ps at SS; +10.0 ps at FF | +13.0 ps at SS; +10.2 ps at FF | S42 |
| Setup at SS, top, extracted | slack >= 0 | +19.2 ps, TNS 0; TT +169.2 ps, FF +240.5 ps; shift +859.5 ps | +11.3 ps | S43 |
| Hold, top, extracted | slack >= 0 | +6.6 ps at worst (shift, FF); functional +16.0 ps at SS, +11.7 ps at FF | +5.7 ps; functional +14.0, +10.7 ps | S43 |
| Port skew at port registers, SS | at most 50 ps | bank 23.4 ps, top 35.5 ps | 29.7, 27.3 ps | S42, S43 |
| Flat timing across both levels | slack >= 0 | setup at SS +12.6 ps (+12.6 ps into the banks); hold at SS +19.3 ps, at FF +10.0 ps; shift setup +859.5 ps, hold at SS +12.2 ps, at FF +7.0 ps | setup +11.2 ps; hold +12.4, +9.0 ps; shift hold +5.3, +4.0 ps | `make flat-timing` |
| Accumulates, chain adds, writeback rows per 1,000 cycles | 2,000, 1,000, 500 | 2,000, 1,000, 500; 500 for every count with both ports on other rows of the bank read | the same | bench, S42 and S43 |
| Writeback latency to the staging write, farthest bank | at most 8 cycles | 8 | 8 | `make check-latency` |
| SLVT share of cells | at most 32% | bank 26.68%, top 12.20%, whole 21.99% | 26.67%, 12.51%, 22.10% | `make check-vt-share` |
| Bank utilization | 52% within half a point | 52.11% | 52.12% | `make check-utilization` |
| Plain channel between banks | at most 12 um | 9.81 um | 9.81 um | `make check-utilization` |
| Die area | bank at most 10,900 um2, top at most 79,000 um2 | 10,511 um2 (144.72 x 72.63 um) and 76,505 um2 (301.44 x 253.80 um, 1.19:1) | the same | S42, S43 |
| Static IR drop, bank share 0.75%, top share 2.25% | per rail | bank 0.496% VDD, 0.485% VSS; top 1.297% VDD, 1.587% VSS | the same | S42, S43 |
| Clock slew at every tree pin, SDC limit | 60 ps | bank 44.9 ps at SS, 36.0 ps at TT; top 55.0 ps at SS, 44.0 ps at TT | bank 60.3 ps (miss), top 51.8 ps | `make check-clock-slew` |
| Transition at bank input pins | at most 100 ps | 96.1 ps at SS (`u_bank1/op_addend[392]`) | 99.2 ps | S43 |
| Earliest register-launched arrival at the bank's `op_*` and `rst_n`, FF, both modes | at least the 30 ps budget | 35.7 ps routed (`u_bank0/op_addend[371]`); 36.7 ps at the clock step | 33.0, 32.5 ps | `make report-bank-inputs`, `report-bank-inputs-cts` |
| Idle power over full load | at most 15% | 10.62% (5.740 of 54.041 mW, standard cells) | 10.69% | `make check-idle-power` |
| DRC, LVS, router markers | no class of error beyond a stock block's | DRC passed at both levels (markers only in the 14 rules at the bank and 18 at the top that stock blocks break too, not judged), LVS passed, router 0 | the same | S42, S43 |
| Scan shift through every chain | every chain | 24 of 24 chains | 24 of 24 | `make check-scan` |
| No control output unknown after reset | every output known | passed on the RTL and the final netlists | passed | `make check-xprop`, `check-xprop-netlist` |
| Bank clock gate rule of the specification, section 9 | every rule, all 64 register files, in every run | RTL 12 of 12 runs (CI); final netlists 12 of 12 | RTL 12 of 12; netlists 11 of 12 (miss) | `make check-gate-rules`, `check-gate-rules-netlist` |
| Hold buffers, whole design | at most 8,000 | 5,998: each bank 835 (681 on `op_*` and `rst_n`, 34 on scan links), top 2,658 (2,514 on the accumulate inputs, 85 on scan links) | 5,988 | `make report-hold-buffers` |
| Standard-cell area, placed cells | reported | bank 2,317.6 um2, 15,902 cells; top 3,984.8 um2, 30,416 cells; whole 94,024 cells | bank 2,318 um2, 15,903; top 3,986.2 um2, 30,365; whole 93,977 | S42, S43, `make check-vt-share` |
| `make signoff` wall time | reported | 3 h 37 min (13,034 s) | 3 h 0 min | run log of R47 and R48 |
| Bank control mutants caught by the top-level testbench (release bar) | at least 14 of 20 | 13 of 20 (miss, the figure of S42's note; no release run was made) | 13 of 20 | S42 |

Memory figures rest on typical-only views and are estimates.

## Status

Release 1.6 is **signed off**. One `make signoff` at commit `3949e8e`,
from a fresh clone with an empty build folder (runs R47, R48, S42 and S43,
13,034 s, record in `runs/stall_slew_bench.rst`), gives **SIGNOFF PASS** at
both levels (27 and 28 checks), flat timing passes, and every own check
passes. `signoff/pending` is empty. `make handoff` on the same build wrote
and checked all 30 views in 330 s (HANDOFF PASS). CI passed at `3949e8e`
in 780 s. The table above and the pictures come from that build.

Open:

- The bank's release bar for control mutants: the top-level testbench alone
  catches 13 of 20 against 14 (S42's note). No release run was made.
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

Release 1.6 changes the design. The accumulate ports reopen in the last
four cycles of a clear walk and take one accumulate each there, so that a
clear stalls each port for at most 128 cycles and an accumulate taken in the
walk still waits less than the reset window of the Interface
Specification, section 7.2. The bank's clock step splits registers off a
clock net beyond 50 um of its driver (70 um before), which brings the
bank's worst clock slew at SS from 60.3 to 44.9 ps. The netlist run that
failed in release 1.5 was a fault of the testbench's reference model, which
took a register read across a core reset as settling the register. The
RTL simulation had not reached it because its APB accesses began one
`pclk` cycle late, from a Verilator defect in writes made by class methods.
The testbench now drives every input from a module process and the model
is corrected, and the design was not at fault (see the record). `make
handoff` on the build: HANDOFF PASS, 30 views in 330 s.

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
S8, release 1.5 mends the writeback sequencer, the clear walker and the
skid buffers, and release 1.6 the clear walker and the skid buffers again.
The outlines, which the locked limits hold as goals, are:

| Level | Die (um) | Core (um) |
|---|---|---|
| `arf_bank` | 144.72 x 72.63 (10,511 um2, goal at most 10,900) | 144.72 x 72.09, from (0, 0.27) |
| `geoduck_arf` | 301.44 x 253.80 (76,505 um2, goal at most 79,000) | 299.28 x 253.26, from (1.08, 0.27) |

## Use

The tools are those of the machine image: Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD and OpenROAD-flow-scripts with its asap7 platform
(`$FLOW_HOME`), and the sign-off command `signoff`, which is the project's
sign-off. The platform is read in place and nothing of it is copied.

Test command (what `.ci/run` calls; 13 minutes from a clean clone at
commit `3949e8e` with `NUM_CORES=4` in the environment and an empty
`HOME`, beside a full run):

    make ci

The flow runs the bank with 8 threads and the top with 10, the counts that
the recorded runs used, since a run repeats its layout exactly only at the
same count; `NUM_CORES=N` on the command line sets both. A full
`make signoff` took 3 h 37 min here at `3949e8e` and 3 h 0 min at
`111168a`.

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
