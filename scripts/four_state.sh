#!/bin/bash
# ============================================================================
# four_state.sh : Icarus run checking control outputs for unknowns
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${FOUR_STATE_DIR:-$root/build/four_state}
limit=${FOUR_STATE_TIMEOUT:-300}

fail() {
  echo "FOUR_STATE FAIL: $*"
  exit 1
}

# Tools and inputs
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_model" ] || fail "missing $cell_model"
[ -f "$root/rtl/rop_pkg.sv" ] || fail "missing rtl/rop_pkg.sv"
[ -f "$root/tb/four_state_tb.sv" ] || fail "missing tb/four_state_tb.sv"

# With --inject the bench drives one unknown rast_valid after reset, and the
# run must then fail with rast_ready unknown.
defines=()
if [ "${1:-}" = "--inject" ]; then
  defines=(-DFOUR_STATE_INJECT)
fi

# The package goes first and only once
sources=("$root/rtl/rop_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/rop_pkg.sv" ] || sources+=("$file")
done
sources+=("$root"/sim/*.sv "$cell_model" "$root/tb/four_state_tb.sv")

mkdir -p "$work" || fail "cannot create $work"

# Compile
iverilog -g2012 "${defines[@]}" -s four_state_tb -o "$work/four_state.vvp" "${sources[@]}" \
  > "$work/compile.log" 2>&1 || fail "iverilog failed, see $work/compile.log"

# Simulate
timeout "$limit" vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out after $limit s"
[ $status -eq 0 ] || fail "vvp exited with $status, see $work/run.log"
grep "FOUR_STATE FAIL" "$work/run.log" | head -8
grep -q "FOUR_STATE FAIL" "$work/run.log" && fail "unknown control output, see $work/run.log"
grep -q "^FOUR_STATE PASS" "$work/run.log" || fail "no pass line, see $work/run.log"
grep "^FOUR_STATE PASS" "$work/run.log"
exit 0
