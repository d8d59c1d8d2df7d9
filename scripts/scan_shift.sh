#!/bin/bash
# ============================================================================
# scan_shift.sh : scan shift simulation of one level's netlist
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
limit=${SCAN_SHIFT_TIMEOUT:-1800}

fail() {
  echo "SCAN_SHIFT FAIL: $*"
  exit 1
}

case "$level" in
  rop_slice)   default_netlists="$root/build/rop_slice/final.v" ;;
  kewanee_rop) default_netlists="$root/build/kewanee_rop/final.v $root/build/rop_slice/final.v" ;;
  *)           fail "level must be rop_slice or kewanee_rop, not '$level'" ;;
esac
netlists=${SCAN_SHIFT_NETLISTS:-$default_netlists}
work=${SCAN_SHIFT_DIR:-$root/build/scan_shift/$level}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
platform=$FLOW_HOME/platforms/asap7

for netlist in $netlists; do
  [ -s "$netlist" ] || fail "missing netlist $netlist"
done

# Typical Liberty of the three threshold voltages in use
libs=()
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
               SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    libs+=("$platform/lib/NLDM/asap7sc7p5t_$group")
  done
done
lefs=("$platform"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef)
for file in "${libs[@]}" "${lefs[@]}" "$root/tb/scan_shift_tb.sv" "$root"/sim/fakeregfile_{128,64}x64.sv; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

read_models=""
read_cells=""
for lib in "${libs[@]}"; do
  read_models+="read_liberty -ignore_miss_func -ignore_miss_dir $lib; "
  read_cells+="read_liberty -lib -ignore_miss_dir $lib; "
done
yosys -q -l "$work/models.log" -p "$read_models write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
  || fail "cell models not written, see $work/models.log"
python3 "$root/scripts/scan_shift.py" models --lef "${lefs[@]}" --out "$work/kit_models.v" \
  || fail "clock gate models not written"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

read_netlists=""
for netlist in $netlists; do
  read_netlists+="read_verilog $netlist; "
done
yosys -q -l "$work/netlist.log" -p "$read_cells read_verilog -sv -lib $root/sim/fakeregfile_128x64.sv \
  $root/sim/fakeregfile_64x64.sv $work/kit_models.v; $read_netlists hierarchy -check -top $level; flatten; \
  write_json $work/netlist.json" > /dev/null 2>&1 || fail "netlist not read, see $work/netlist.log"
python3 "$root/scripts/scan_shift.py" chains --json "$work/netlist.json" --top "$level" --dir "$work" \
  | tee "$work/chains.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 1

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

iverilog -g2012 -I "$work" -s scan_shift_tb -o "$work/shift.vvp" "$work/cells.v" "$work/kit_models.v" \
  "$root/sim/fakeregfile_128x64.sv" "$root/sim/fakeregfile_64x64.sv" $netlists "$work/scan_shift_dut.v" \
  "$root/tb/scan_shift_tb.sv" > "$work/compile.log" 2>&1 || fail "iverilog failed, see $work/compile.log"

timeout "$limit" vvp -n "$work/shift.vvp" > "$work/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out after $limit s"
[ $status -eq 0 ] || fail "vvp exited with $status, see $work/run.log"
grep "SCAN_SHIFT FAIL" "$work/run.log" | head -20
grep -q "SCAN_SHIFT FAIL" "$work/run.log" && fail "$level: chains miss their pattern, see $work/run.log"
grep -q "^SCAN_SHIFT PASS" "$work/run.log" || fail "no pass line, see $work/run.log"
echo "$level: $(grep "^SCAN_SHIFT PASS" "$work/run.log")"
exit 0
