#!/usr/bin/env bash
# ============================================================================
# check_reset_xprop.sh : four-state reset simulation in Icarus
# ============================================================================

# Arguments are passed to the simulation (for example +reset_cycles=48).
# XPROP_RTL and XPROP_BUILD select another copy of the RTL and its build folder.
# XPROP_VIEW=netlist simulates the gate-level netlists XPROP_TOP_NETLIST and
# XPROP_BANK_NETLIST instead of the RTL.

set -euo pipefail

cd "$(dirname "$0")/.."

VIEW=${XPROP_VIEW:-rtl}
RTL=${XPROP_RTL:-rtl}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
TOP_NETLIST=${XPROP_TOP_NETLIST:-build/geoduck_arf/results/asap7/geoduck_arf/base/6_final.v}
BANK_NETLIST=${XPROP_BANK_NETLIST:-build/arf_bank/results/asap7/arf_bank/base/6_final.v}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "check_reset_xprop: FAIL: $*"
  exit 1
}

case $VIEW in
  rtl)     BUILD=${XPROP_BUILD:-build/xprop} ;;
  netlist) BUILD=${XPROP_BUILD:-build/xprop_netlist} ;;
  *)       fail "unknown view $VIEW" ;;
esac
LOG=$BUILD/xprop.log

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
mkdir -p "$BUILD"
rm -f "$BUILD/xprop_tb.vvp" "$LOG"

# ----------------------------------------------------------------------------
# Clock gate model
# ----------------------------------------------------------------------------

# Written from the cell's function. An unknown enable must reach GCLK as X,
# so the latch and the AND are kept four-state.
write_clock_gate() {
  cat > "$BUILD/ICGx2_ASAP7_75t_L.sv" << 'MODEL'
// ============================================================================
// ICGx2_ASAP7_75t_L.sv : clock gate model, written by check_reset_xprop.sh
// ============================================================================

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
MODEL
}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# As in check_scan_shift.sh, the kit's RVT models are read once, their UDPs
# kept once, the timing sections dropped and every cell renamed for each Vt.
# The function is left as the kit wrote it, clock gates included.
#
# Without timing, the clock tree's buffers and the clock gates add only delta
# cycles, so a flop at the end of a longer branch would capture the value that
# a flop on a shorter branch launched at the same edge, and the testbench
# would read outputs already updated. Every flop and latch output is delayed
# by 10 ps to avoid both, which is far below the 500 ps half period.
write_cell_models() {
  local kit_files=("$CELLS"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v)
  local file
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
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The testbench goes first so that its timescale applies to every file
sources=(tests/xprop/xprop_tb.sv)
case $VIEW in
  rtl)
    ls "$RTL"/*.sv > /dev/null 2>&1 || fail "no RTL in $RTL"
    write_clock_gate
    sources+=("$BUILD/ICGx2_ASAP7_75t_L.sv" "$RTL"/*.sv)
    ;;
  netlist)
    [ -d "$CELLS" ] || fail "no cell models in $CELLS"
    for netlist in "$TOP_NETLIST" "$BANK_NETLIST"; do
      [ -f "$netlist" ] || fail "no netlist $netlist"
    done
    grep -qE '^module geoduck_arf\b' "$TOP_NETLIST" || fail "no module geoduck_arf in $TOP_NETLIST"
    grep -qE '^module arf_bank\b' "$BANK_NETLIST" || fail "no module arf_bank in $BANK_NETLIST"
    write_cell_models
    sources+=("$BUILD/primitives.v" "$BUILD"/cells_{R,L,SL}.v "$TOP_NETLIST" "$BANK_NETLIST")
    echo "check_reset_xprop: netlists $TOP_NETLIST $BANK_NETLIST"
    ;;
esac
sources+=(models/*.sv)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

iverilog -g2012 -s xprop_tb -o "$BUILD/xprop_tb.vvp" "${sources[@]}" \
  > "$BUILD/build.log" 2>&1 || { tail -n 20 "$BUILD/build.log"; fail "build failed, see $BUILD/build.log"; }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

status=0
timeout 300 vvp -n "$BUILD/xprop_tb.vvp" "$@" > "$LOG" 2>&1 || status=$?
grep -E '^(XPROP|READ|ROW|ERROR)' "$LOG" || true

grep -q '^XPROP' "$LOG" || fail "no XPROP line, status $status, see $LOG"
[ "$status" -eq 0 ] || fail "simulation exited with status $status, see $LOG"
[ "$(tail -n 1 "$LOG")" = "XPROP PASS" ] || fail "last line is not XPROP PASS, see $LOG"

echo "check_reset_xprop: PASS"
