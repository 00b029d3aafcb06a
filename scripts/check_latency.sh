#!/usr/bin/env bash
# ============================================================================
# check_latency.sh : writeback latency check in simulation
# ============================================================================

# Arguments are passed to the simulation (for example +limit=7).

set -euo pipefail

cd "$(dirname "$0")/.."

BUILD=build/latency
LOG=$BUILD/latency.log

fail() {
  echo "check_latency: FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
mkdir -p "$BUILD"

# ----------------------------------------------------------------------------
# Clock gate model
# ----------------------------------------------------------------------------

# The kit cell has no simulation model that Verilator reads, so a behavioral
# one is written here from the cell's function.
cat > "$BUILD/ICGx2_ASAP7_75t_L.sv" << 'EOF'
// ============================================================================
// ICGx2_ASAP7_75t_L.sv : clock gate model, written by check_latency.sh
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

verilator --binary --timing -j 3 --threads 1 --timescale 1ns/1ps -Wno-fatal \
  --top-module latency_tb -Mdir "$BUILD/obj" -o latency_tb \
  rtl/*.sv models/*.sv "$BUILD/ICGx2_ASAP7_75t_L.sv" tests/latency/latency_tb.sv \
  > "$BUILD/build.log" 2>&1 || { tail -n 20 "$BUILD/build.log"; fail "build failed, see $BUILD/build.log"; }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

status=0
timeout 600 "$BUILD/obj/latency_tb" "$@" > "$LOG" 2>&1 || status=$?
grep -E '^(LATENCY|SPACING|FIGURE|ERROR)' "$LOG" || true

grep -q '^LATENCY bank=' "$LOG" || fail "no latency was measured, see $LOG"
last=$(grep -E '^LATENCY (PASS|FAIL)' "$LOG" | tail -n 1 || true)
[ "$status" -eq 0 ] || fail "simulation exited with status $status${last:+ ($last)}"

# Verilator's own end-of-run lines start with a dash
[ "$(grep -v '^- ' "$LOG" | tail -n 1)" = "LATENCY PASS" ] || fail "last line is not LATENCY PASS, see $LOG"

echo "check_latency: PASS"
