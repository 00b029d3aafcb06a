#!/usr/bin/env bash
# ============================================================================
# check_scan_shift.sh : scan shift simulation of the gate-level netlists
# ============================================================================

# BANK_NETLIST and TOP_NETLIST select the netlists, SCAN_LEVELS the levels
# and SCAN_BUILD the build folder. Arguments are passed to the simulation
# (for example +seed=7).

set -euo pipefail

cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BANK_NETLIST=${BANK_NETLIST:-build/arf_bank/results/asap7/arf_bank/base/6_final.v}
TOP_NETLIST=${TOP_NETLIST:-build/geoduck_arf/results/asap7/geoduck_arf/base/6_final.v}
LEVELS=${SCAN_LEVELS:-arf_bank geoduck_arf}
BUILD=${SCAN_BUILD:-build/scan_shift}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "check_scan_shift: FAIL: $*"
  exit 1
}

for tool in tclsh iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -d "$CELLS" ] || fail "no cell models in $CELLS"
mkdir -p "$BUILD"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's models exist for RVT only, and each file repeats the same UDPs.
# The UDPs are kept once, and every cell is renamed for each Vt in use. The
# timing sections are dropped and the delayed copies of the inputs are the
# inputs themselves, as in a simulation without timing checks. The function
# is left as the kit wrote it.
kit_files=("$CELLS"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v)
for file in "${kit_files[@]}"; do
  [ -f "$file" ] || fail "missing cell model $file"
done

awk '/^primitive/ { keep = !seen[$2]++ } keep { print } /^endprimitive/ { keep = 0 }' \
  "${kit_files[@]}" > "$BUILD/primitives.v"
awk '
  /^primitive/   { udp = 1 }
  udp            { if (/^endprimitive/) udp = 0; next }
  /^module/      { body = 0 }
  /\/\/ Function/ { body = 1 }
  !body && /^[ \t]*wire .*delayed_/ { next }
  /\/\/ Timing/   { timing = 1; next }
  timing         { if (/endspecify/) timing = 0; next }
  { gsub(/delayed_/, ""); print }
' "${kit_files[@]}" > "$BUILD/cells_R.v"
for vt in L SL; do
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$BUILD/cells_R.v" > "$BUILD/cells_$vt.v"
done
[ "$(grep -c '^module' "$BUILD/cells_R.v")" -gt 100 ] || fail "no cells read from $CELLS"

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

run_level() {
  local level=$1
  local work=$BUILD/$level
  local netlists

  case $level in
    arf_bank)    netlists=("$BANK_NETLIST") ;;
    geoduck_arf) netlists=("$TOP_NETLIST" "$BANK_NETLIST") ;;
    *)           fail "unknown level $level" ;;
  esac
  for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || fail "no netlist $netlist"
  done

  rm -rf "$work"
  mkdir -p "$work"

  # Trace
  local trace_status=0
  tclsh scripts/scan_chains.tcl "$level" "$work" "${netlists[@]}" > "$work/trace.log" 2>&1 || trace_status=$?
  grep -E '^SCAN' "$work/trace.log" || true
  [ "$trace_status" -eq 0 ] || [ "$trace_status" -eq 3 ] || fail "$level: trace did not complete, see $work/trace.log"
  [ -f "$work/scan_shift_dut.svh" ] || fail "$level: trace wrote no testbench files, see $work/trace.log"

  # Build
  iverilog -g2012 -s scan_shift_tb -I "$work" -o "$work/scan_shift_tb.vvp" \
    tests/scan/scan_shift_tb.sv "$BUILD/primitives.v" "$BUILD"/cells_{R,L,SL}.v \
    models/*.sv "${netlists[@]}" > "$work/build.log" 2>&1 ||
    { tail -n 20 "$work/build.log"; fail "$level: build failed, see $work/build.log"; }

  # Run
  local status=0
  local log=$work/shift.log
  timeout 900 vvp -n "$work/scan_shift_tb.vvp" "${@:2}" > "$log" 2>&1 || status=$?
  grep -E '^SCAN' "$log" || true
  [ "$status" -eq 0 ] || fail "$level: simulation exited with status $status, see $log"

  grep -qE "^SCAN $level [0-9]+ passed, [0-9]+ failed$" "$log" || fail "$level: no summary line, see $log"
  local chains
  chains=$(sed -nE 's/^TRACE [a-z_]+ ([0-9]+) chains.*/\1/p' "$work/trace.log")
  [ -n "$chains" ] && [ "$(grep -cE "^SCAN (PASS|FAIL) $level chain " "$log")" = "$chains" ] ||
    fail "$level: not every traced chain has a result, see $log"

  if [ "$trace_status" -ne 0 ] || grep -qE '^SCAN FAIL' "$log"; then
    return 1
  fi
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# At most two levels, each a single-threaded simulation, run side by side
pids=()
for level in $LEVELS; do
  ( run_level "$level" "$@" ) > "$BUILD/$level.out" 2>&1 &
  pids+=($!)
done

failed_levels=()
index=0
for level in $LEVELS; do
  status=0
  wait "${pids[$index]}" || status=$?
  cat "$BUILD/$level.out"
  [ "$status" -eq 0 ] || failed_levels+=("$level")
  index=$((index + 1))
done

[ ${#failed_levels[@]} -eq 0 ] || fail "chains failed or did not run on ${failed_levels[*]}"
echo "check_scan_shift: PASS ($LEVELS)"
