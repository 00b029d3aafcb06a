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
end.

## Status

The design is **not signed off**. Both levels are synthesized with scan flops
and clock gates and placed on the planned floorplan. Clock trees, routing,
GDS and the full `signoff run` have not been run yet. The figures below come
from commit `0c66b8b` (mutants from `506b089`, the latency check from
`d360ea9`) and the runs named in the run record under `runs/`, which lists
every run. The bank's RTL and flow have not changed since its run
P2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, bank, placed | within about 5% of 1.000 ns | +162.7 ps, TNS 0 | P2 |
| Setup at SS, top, placed | within about 5% of 1.000 ns | +42.8 ps, TNS 0 | P5 |
| Accumulates per 1,000 cycles | at least 2,000 | 2,000 | bench `+test=workload` |
| Chain adds per 1,000 cycles | at least 1,000 | 1,000 | bench `+test=workload` |
| Writeback rows per 1,000 cycles | at least 500 | 500 | bench `+test=workload` |
| Writeback latency to the staging write, farthest bank, counts 1 and 64 | at most 8 cycles | 8 for every bank, count and mode | `make check-latency` |
| SLVT share of cells | at most 32% | bank 25.4%, top 7.8% (placed, taps counted) | P2, P5 |
| Bank utilization | 52% final | 47.2% placed, before the clock tree | P2 |
| Plain channel between banks | at most 12 um | 11.99 um | P5 |
| Mutants caught, top draw | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff --only mutants` |
| Mutants caught, bank draw | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 (13 of 20 by the top-level bench alone) | `signoff --only mutants` |
| Hold at FF, IR drop, DRC, LVS, idle power | see the requirements | not run | |

Memory figures rest on typical-only views and are estimates.

Open:

- Clock tree, routing, extraction, GDS and the hand-off views (LEF, Liberty,
  netlist, SPEF, SDC) of both levels; the full `signoff run` of both levels.
- Flat timing across both levels, the scan shift simulation, the idle-power,
  SLVT and channel scripts on the final layout; the four-state reset
  simulation on the netlists (it runs on the RTL now).
- Coverage passes its bar on the RTL but is not yet part of CI.
- The bank's control mutants reach their bar only with the bank-level
  testbench, which does not count at a release.
- The clock and ECO files of each level; the stock clock tree step fails on
  the bank (run T1).
- Three mutants survive that change no output the interface specification
  defines (Geoduck-ARF Verification Notes, section 3).

## Use

The tools are those of the machine image: Yosys with `read_slang`, Verilator,
OpenROAD and OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), and
the sign-off command `signoff`, which is the project's sign-off. The platform
is read in place and nothing of it is copied.

Test command (what `.ci/run` calls; 10 to 11 minutes from a clean clone at 8 threads):

    make ci

Other targets:

| Target | What it does |
|---|---|
| `make bank`, `make top` | a level from RTL through placement and its placed reports |
| `make images` | the layout pictures of both placed levels |
| `make early` | `signoff run --early` on both placed levels |
| `make check-floorplan` | the placed designs against the floorplan and scan targets |
| `make check-latency` | the writeback latency at the staging write, by an own simulation |
| `make check-xprop` | the four-state reset simulation of the RTL in Icarus |

A stage reruns when the content of its inputs changes. `build/` holds every
result and may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioral models of the three SRAM macros |
| `tb/` | reference model and self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | flow library and per-level settings, floorplan, pins and power grid |
| `scripts/` | own checks |
| `signoff/`, `designs/` | sign-off configuration and limits |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs that the own checks must reject |
