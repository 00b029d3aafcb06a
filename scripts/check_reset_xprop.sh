#!/usr/bin/env bash
# ============================================================================
# check_reset_xprop.sh : four-state reset simulation in Icarus
# ============================================================================

# Arguments are passed to the simulation (for example +reset_cycles=48).
# XPROP_RTL and XPROP_BUILD select another copy of the RTL and its build folder.

set -euo pipefail

cd "$(dirname "$0")/.."

RTL=${XPROP_RTL:-rtl}
BUILD=${XPROP_BUILD:-build/xprop}
LOG=$BUILD/xprop.log

fail() {
  echo "check_reset_xprop: FAIL: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
ls "$RTL"/*.sv > /dev/null 2>&1 || fail "no RTL in $RTL"
mkdir -p "$BUILD"
rm -f "$BUILD/xprop_tb.vvp" "$LOG"

# ----------------------------------------------------------------------------
# Clock gate model
# ----------------------------------------------------------------------------

# Written from the cell's function. An unknown enable must reach GCLK as X,
# so the latch and the AND are kept four-state.
cat > "$BUILD/ICGx2_ASAP7_75t_L.sv" << 'EOF'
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
EOF

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The testbench goes first so that its timescale applies to every file
iverilog -g2012 -s xprop_tb -o "$BUILD/xprop_tb.vvp" \
  tests/xprop/xprop_tb.sv "$BUILD/ICGx2_ASAP7_75t_L.sv" "$RTL"/*.sv models/*.sv \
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
