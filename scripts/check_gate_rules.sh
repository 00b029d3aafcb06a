#!/usr/bin/env bash
# ============================================================================
# check_gate_rules.sh : bank clock gate rules in simulation
# ============================================================================

# GATE_RULES_VIEW=netlist simulates the netlists GATE_RULES_TOP_NETLIST and
# GATE_RULES_BANK_NETLIST instead of the RTL. GATE_RULES_RTL and
# GATE_RULES_BUILD select another copy of the RTL and its build folder.

set -euo pipefail

cd "$(dirname "$0")/.."

VIEW=${GATE_RULES_VIEW:-rtl}
RTL=${GATE_RULES_RTL:-rtl}
JOBS=${GATE_RULES_JOBS:-4}
SEED=${GATE_RULES_SEED:-1}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
TOP_NETLIST=${GATE_RULES_TOP_NETLIST:-build/geoduck_arf/results/asap7/geoduck_arf/base/6_final.v}
BANK_NETLIST=${GATE_RULES_BANK_NETLIST:-build/arf_bank/results/asap7/arf_bank/base/6_final.v}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "check_gate_rules: FAIL: $*"
  exit 1
}

case $VIEW in
  rtl)     BUILD=${GATE_RULES_BUILD:-build/gate_rules/rtl};     RUN_SECONDS=300 ;;
  netlist) BUILD=${GATE_RULES_BUILD:-build/gate_rules/netlist}; RUN_SECONDS=3600 ;;
  *)       fail "unknown view $VIEW" ;;
esac

for tool in verilator python3 timeout xargs; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
rm -rf "$BUILD"
mkdir -p "$BUILD/runs"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# As in check_reset_xprop.sh: the kit's RVT models are read once, their UDPs
# kept once, the timing sections dropped and every cell renamed for each Vt.
# Flop and latch outputs are delayed by 10 ps, so that a flop at the end of
# a longer clock branch does not capture the value launched at the same edge.
# The RTL's clock gates use the same models.
kit_files=("$CELLS"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v)
for file in "${kit_files[@]}"; do
  [ -f "$file" ] || fail "missing cell model $file"
done

awk '/^primitive/ { keep = !seen[$2]++ } keep { print } /^endprimitive/ { keep = 0 }' \
  "${kit_files[@]}" > "$BUILD/primitives.v"
awk '
  /^primitive/    { udp = 1 }
  udp             { if (/^endprimitive/) udp = 0; next }
  /^module/       { body = 0; storage = ($2 ~ /^(DFF|SDF|DHL|DLL|ASYNC_DFF)/) }
  /\/\/ Function/ { body = 1 }
  !body && /^[ \t]*wire .*delayed_/ { next }
  /\/\/ Timing/   { timing = 1; next }
  timing          { if (/endspecify/) timing = 0; next }
  storage && /^[ \t]*buf \((Q|QN), / { sub(/buf \(/, "buf #(0.01) (") }
  { gsub(/delayed_/, ""); print }
' "${kit_files[@]}" > "$BUILD/cells_R.v"
for vt in L SL; do
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$BUILD/cells_R.v" > "$BUILD/cells_$vt.v"
done

[ "$(grep -c '^module' "$BUILD/cells_R.v")" -gt 100 ] || fail "no cells read from $CELLS"
[ "$(grep -c 'buf #(0.01)' "$BUILD/cells_R.v")" -ge "$(grep -cE '^module (DFF|SDF|DHL|DLL)' "$BUILD/cells_R.v")" ] ||
  fail "not every flop and latch output is delayed in $BUILD/cells_R.v"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

sources=("$BUILD/primitives.v" "$BUILD"/cells_{R,L,SL}.v)
case $VIEW in
  rtl)
    ls "$RTL"/*.sv > /dev/null 2>&1 || fail "no RTL in $RTL"
    sources+=("$RTL"/*.sv)
    ;;
  netlist)
    for netlist in "$TOP_NETLIST" "$BANK_NETLIST"; do
      [ -f "$netlist" ] || fail "no netlist $netlist"
    done
    grep -qE '^module geoduck_arf\b' "$TOP_NETLIST" || fail "no module geoduck_arf in $TOP_NETLIST"
    grep -qE '^module arf_bank\b' "$BANK_NETLIST" || fail "no module arf_bank in $BANK_NETLIST"
    sources+=("$TOP_NETLIST" "$BANK_NETLIST")
    echo "check_gate_rules: netlists $TOP_NETLIST $BANK_NETLIST"
    ;;
esac
sources+=(models/*.sv tb/arf_ref_pkg.sv tb/geoduck_arf_tb.sv tests/gate_rules/arf_macro_pins_pkg.sv
          tests/gate_rules/arf_bank_monitor.sv tests/gate_rules/arf_gate_rule_probes.sv)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

verilator --binary --timing -j "$JOBS" --threads 1 --timescale 1ns/1ps -Wno-fatal \
  --x-assign unique --x-initial unique --top-module geoduck_arf_tb -Mdir "$BUILD/obj" -o bench \
  "${sources[@]}" > "$BUILD/build.log" 2>&1 \
  || { grep -m 10 '%Error' "$BUILD/build.log"; fail "bench not built, see $BUILD/build.log"; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The sign-off bench's runs, from a random start state
python3 -c '
import json
for plusargs in json.load(open("designs/geoduck_arf.json"))["bench"]["plusargs"]:
    print(plusargs)
' > "$BUILD/runs.txt" || fail "no runs read from designs/geoduck_arf.json"
[ -s "$BUILD/runs.txt" ] || fail "no runs in designs/geoduck_arf.json"

run_one() {
  local plusargs=$1
  local name
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  local status=0
  # shellcheck disable=SC2086
  timeout "$RUN_SECONDS" "$BUILD/obj/bench" +verilator+rand+reset+2 +verilator+seed+"$SEED" $plusargs \
    +period_ns=1 > "$BUILD/runs/$name.log" 2>&1 || status=$?
  echo "$status" > "$BUILD/runs/$name.status"
}
export -f run_one
export BUILD RUN_SECONDS SEED
xargs -P "$JOBS" -I {} bash -c 'run_one "$1"' _ {} < "$BUILD/runs.txt"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A run passes when it exits cleanly, the bench passes and the monitor
# reports all four banks and 64 register files checked in and out of reset
failed=0
total=0
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log=$BUILD/runs/$name.log
  total=$((total + 1))
  status=$(cat "$BUILD/runs/$name.status" 2>/dev/null || echo missing)
  result=$(grep -E '^GATE RULES (PASS|FAIL)' "$log" | tail -n 1 || true)
  grep -E '^GATE RULES FAIL' "$log" | head -n 3 | sed "s/^/$name: /" || true
  if [ "$status" != 0 ]; then
    echo "GATE RULES FAIL $name: exit status $status${result:+ ($result)}"
  elif ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    echo "GATE RULES FAIL $name: the bench did not pass, see $log"
  elif ! [[ $result =~ ^GATE\ RULES\ PASS\ banks\ 4\ register\ files\ 64\ edges\ [1-9][0-9]*\ reset\ edges\ [1-9][0-9]*$ ]]; then
    echo "GATE RULES FAIL $name: no result line that reads as a pass, see $log"
  else
    echo "$name: $result"
    continue
  fi
  failed=$((failed + 1))
done < "$BUILD/runs.txt"

echo "check_gate_rules: $VIEW, $failed of $total runs failed"
[ "$failed" = 0 ] || exit 1
echo "check_gate_rules: PASS"
