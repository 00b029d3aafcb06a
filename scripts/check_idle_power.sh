#!/usr/bin/env bash
# ============================================================================
# check_idle_power.sh : idle against full-load standard-cell power
# ============================================================================

# POWER_STAGE=placed writes netlists from both placed databases instead of
# reading the final ones, for an estimate before the final layout exists.
# POWER_RTL and POWER_BUILD select another copy of the RTL and its build folder.

set -euo pipefail

cd "$(dirname "$0")/.."

STAGE=${POWER_STAGE:-final}
RTL=${POWER_RTL:-rtl}
BUILD=${POWER_BUILD:-build/power_checks/idle}
LIMIT=0.15

TOP_RESULTS=build/geoduck_arf/results/asap7/geoduck_arf/base
BANK_RESULTS=build/arf_bank/results/asap7/arf_bank/base

fail() {
  echo "IDLE POWER FAIL $*"
  exit 1
}

for tool in verilator sta make; do
  command -v $tool > /dev/null || fail "$tool not found"
done
ls "$RTL"/*.sv > /dev/null 2>&1 || fail "no RTL in $RTL"
rm -rf "$BUILD"
mkdir -p "$BUILD"

# ----------------------------------------------------------------------------
# Netlists and libraries
# ----------------------------------------------------------------------------

flow_variable() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/geoduck_arf/config.mk "print-$1" \
    | sed -n "s/^$1: //p"
}
STANDARD_LIBS=$(flow_variable TC_NLDM_LIB_FILES)
[ -n "$STANDARD_LIBS" ] || fail "no typical Liberty files from the flow"
export POWER_LIBS="$STANDARD_LIBS $(flow_variable MACRO_LIBS)"
export POWER_SDC=constraints/geoduck_arf.func.sdc
export POWER_BUILD=$BUILD

# Placed netlists get parasitics estimated from placement
case $STAGE in
  final)
    export POWER_TOP_NETLIST=$TOP_RESULTS/6_final.v
    export POWER_BANK_NETLIST=$BANK_RESULTS/6_final.v
    export POWER_TOP_SPEF=$TOP_RESULTS/6_final.spef
    export POWER_BANK_SPEF=$BANK_RESULTS/6_final.spef
    ;;
  placed)
    command -v openroad > /dev/null || fail "openroad not found"
    export POWER_TOP_NETLIST=$BUILD/geoduck_arf.placed.v
    export POWER_BANK_NETLIST=$BUILD/arf_bank.placed.v
    export POWER_TOP_SPEF=$BUILD/geoduck_arf.placed.spef
    export POWER_BANK_SPEF=$BUILD/arf_bank.placed.spef
    for level in geoduck_arf arf_bank; do
      odb=build/$level/results/asap7/$level/base/3_place.odb
      [ -f "$odb" ] || fail "no placed database $odb"
      cat > "$BUILD/write_$level.tcl" << EOF
read_db $odb
foreach lib {$POWER_LIBS} { read_liberty \$lib }
source $FLOW_HOME/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $BUILD/$level.placed.spef
write_verilog $BUILD/$level.placed.v
EOF
      openroad -threads 1 -no_init -exit "$BUILD/write_$level.tcl" > "$BUILD/write_$level.log" 2>&1 \
        || fail "netlist of $odb not written, see $BUILD/write_$level.log"
    done
    ;;
  *)
    fail "unknown POWER_STAGE $STAGE"
    ;;
esac

for file in "$POWER_TOP_NETLIST" "$POWER_BANK_NETLIST" "$POWER_TOP_SPEF" "$POWER_BANK_SPEF"; do
  [ -f "$file" ] || fail "missing $file"
done

# ----------------------------------------------------------------------------
# Monitor
# ----------------------------------------------------------------------------

POWER_STEP=monitor timeout 900 sta -no_init -exit scripts/check_idle_power.tcl > "$BUILD/monitor.log" 2>&1 \
  || { grep -v '^Warning' "$BUILD/monitor.log" | tail -n 5; fail "monitor not written, see $BUILD/monitor.log"; }
grep -E '^([0-9]+ (registers|activity)|clk period)' "$BUILD/monitor.log"
PERIOD=$(sed -n 's/^clk period \([0-9.]*\) ns$/\1/p' "$BUILD/monitor.log")
[ -n "$PERIOD" ] || fail "no clk period in $POWER_SDC"

# The kit cell has no simulation model that Verilator reads, so a behavioral
# one is written here from the cell's function.
cat > "$BUILD/ICGx2_ASAP7_75t_L.sv" << 'EOF'
// ============================================================================
// ICGx2_ASAP7_75t_L.sv : clock gate model, written by check_idle_power.sh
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
# Bench with the monitor
# ----------------------------------------------------------------------------

# Built as the sign-off command builds the bench. Verilator stops with an
# internal error when this bench is built with tracing, so the monitor counts
# the activity itself.
verilator --binary --timing -j 2 --threads 1 --timescale 1ns/1ps -Wno-fatal \
  --top-module geoduck_arf_tb -Mdir "$BUILD/obj" -o bench \
  "$RTL"/*.sv models/*.sv "$BUILD/ICGx2_ASAP7_75t_L.sv" tb/arf_ref_pkg.sv tb/geoduck_arf_tb.sv \
  "$BUILD/power_monitor.sv" > "$BUILD/build.log" 2>&1 \
  || { grep -m 10 '%Error' "$BUILD/build.log"; fail "bench not built, see $BUILD/build.log"; }

# A monitored bit that is not one bit wide was mapped wrongly
if grep -E '%Warning-(WIDTH|SELRANGE)[A-Z]*: '"$BUILD"'/power_monitor.sv' "$BUILD/build.log" > "$BUILD/width.log"; then
  head -n 5 "$BUILD/width.log"
  fail "monitor signals of the wrong width, see $BUILD/build.log"
fi

# ----------------------------------------------------------------------------
# Workload run
# ----------------------------------------------------------------------------

# The first run finds the windows that the bench prints, the second counts
# in them. Both runs are the same, so their figures must agree.
run_bench() {
  local log=$1
  shift
  local status=0
  timeout 600 "$BUILD/obj/bench" +test=workload +period_ns="$PERIOD" "$@" > "$log" 2>&1 || status=$?
  [ "$status" -eq 0 ] || fail "bench exited with status $status, see $log"
  grep -q '^BENCH FAIL' "$log" && fail "$(grep -m 1 '^BENCH FAIL' "$log")"
  [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] || fail "the workload run did not pass, see $log"
}

figure() {
  sed -n "s/^FIGURE $1 //p" "$BUILD/windows.log"
}

run_bench "$BUILD/windows.log" +activity="$BUILD/windows_activity.txt" +workload_from_ns=0 +workload_to_ns=0 +idle_from_ns=0 +idle_to_ns=0
WORKLOAD_FROM=$(figure steady_start_ns)
WORKLOAD_TO=$(figure steady_end_ns)
IDLE_FROM=$(figure idle_start_ns)
IDLE_TO=$(figure idle_end_ns)
for value in "$WORKLOAD_FROM" "$WORKLOAD_TO" "$IDLE_FROM" "$IDLE_TO"; do
  [[ $value =~ ^[0-9]+$ ]] || fail "the workload run printed no window, see $BUILD/windows.log"
done
echo "workload window $WORKLOAD_FROM to $WORKLOAD_TO ns, idle window $IDLE_FROM to $IDLE_TO ns"

run_bench "$BUILD/workload.log" +activity="$BUILD/activity.txt" \
  +workload_from_ns="$WORKLOAD_FROM" +workload_to_ns="$WORKLOAD_TO" +idle_from_ns="$IDLE_FROM" +idle_to_ns="$IDLE_TO"
diff <(grep '^FIGURE' "$BUILD/windows.log") <(grep '^FIGURE' "$BUILD/workload.log") > /dev/null \
  || fail "the two workload runs differ, see $BUILD/windows.log and $BUILD/workload.log"
grep '^FIGURE .*_per_kcycle' "$BUILD/workload.log"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

status=0
POWER_STEP=power POWER_STAGE=$STAGE POWER_LIMIT=$LIMIT POWER_ACTIVITY=$BUILD/activity.txt \
  timeout 1800 sta -no_init -exit scripts/check_idle_power.tcl > "$BUILD/power.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|FIGURE|IDLE POWER|window|standard)' "$BUILD/power.log" || true

[ "$status" -eq 0 ] || fail "power step exited with status $status, see $BUILD/power.log"
[ "$(tail -n 1 "$BUILD/power.log")" = "IDLE POWER PASS" ] || fail "last line is not IDLE POWER PASS, see $BUILD/power.log"

echo "check_idle_power: PASS"
