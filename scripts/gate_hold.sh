#!/bin/bash
# ============================================================================
# gate_hold.sh : bench runs with the slice clock enable assertion
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${GATE_HOLD_DIR:-$root/build/gate_hold}")
jobs=${GATE_HOLD_JOBS:-4}
limit=${GATE_HOLD_TIMEOUT:-120}

fail() {
  echo "GATE_HOLD FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

# --hold N builds against a copy of the RTL with TRAFFIC_HOLD set to N.
# Tests named on the command line replace the runs of the design file.
hold=""
tests=()
while [ $# -gt 0 ]; do
  case "$1" in
    --hold)
      [ $# -ge 2 ] || fail "--hold needs a value"
      hold=$2
      shift 2
      ;;
    *)
      tests+=("+test=$1")
      shift
      ;;
  esac
done

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
design=$root/designs/kewanee_rop.json
[ -f "$design" ] || fail "missing $design"
for file in tb/rop_gate_hold_check.sv tb/ICGx1_ASAP7_75t_R.sv; do
  [ -f "$root/$file" ] || fail "missing $file"
done

mkdir -p "$work" || fail "cannot create $work"

rtl_dir=$root/rtl
if [ -n "$hold" ]; then
  [[ "$hold" =~ ^[0-9]+$ ]] || fail "hold $hold is not a count"
  rtl_dir=$work/rtl
  rm -rf "$rtl_dir"
  cp -r "$root/rtl" "$rtl_dir" || fail "cannot copy the RTL"
  gate=$rtl_dir/rop_spine_gate.sv
  pattern='^( *localparam int TRAFFIC_HOLD *= *)[0-9]+;'
  [ "$(grep -cE "$pattern" "$gate")" -eq 1 ] || fail "no single TRAFFIC_HOLD in $gate"
  sed -i -E "s/$pattern/\1$hold;/" "$gate"
  grep -E "TRAFFIC_HOLD *= *$hold;" "$gate" > /dev/null || fail "TRAFFIC_HOLD not set to $hold"
  echo "GATE_HOLD copy of the RTL with TRAFFIC_HOLD = $hold in $rtl_dir"
fi

# The RTL and bench files and the runs are those of the design file; the
# assertion and the cell and macro models are added.
python3 - "$design" "$root" "$rtl_dir" > "$work/sources.txt" 2> "$work/sources.err" << 'EOF'
import glob
import json
import os
import sys

design_file, root, rtl_dir = sys.argv[1:4]
design = json.load(open(design_file))
for pattern in design["files"] + design["bench"]["files"]:
    base = rtl_dir if pattern.startswith("rtl/") else root
    name = pattern[4:] if pattern.startswith("rtl/") else pattern
    matches = sorted(glob.glob(os.path.join(base, name)))
    if not matches:
        sys.exit("no file matches " + pattern)
    for match in matches:
        print("file " + match)
for run in design["bench"]["plusargs"]:
    print("run " + run)
EOF
[ $? -eq 0 ] || fail "design file not read: $(cat "$work/sources.err")"

sources=("$root/tb/ICGx1_ASAP7_75t_R.sv" "$root"/sim/fakeregfile_*.sv)
while read -r kind value; do
  [ "$kind" = "file" ] && sources+=("$value")
done < "$work/sources.txt"
sources+=("$root/tb/rop_gate_hold_check.sv")

if [ ${#tests[@]} -eq 0 ]; then
  while read -r kind value; do
    [ "$kind" = "run" ] && tests+=("$value")
  done < "$work/sources.txt"
fi
[ ${#tests[@]} -gt 0 ] || fail "no run to make"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Assertions are switched on here; the counts in the assertion's actions
# show a build where they are not.
verilator --binary --timing --assert -j "$jobs" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -CFLAGS -O1 \
  --top-module kewanee_rop_tb --Mdir "$work/obj" -o bench "${sources[@]}" \
  > "$work/build.log" 2>&1 || fail "build failed, see $work/build.log"
[ -x "$work/obj/bench" ] || fail "no bench binary, see $work/build.log"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

cd "$root" || fail "cannot enter $root"
failed=()
printf '%-24s %-6s %-28s %-28s %-28s %-28s\n' run bench "slice 0 checks/traffic" "slice 1" "slice 2" "slice 3"
for test in "${tests[@]}"; do
  name=$(echo "$test" | tr -d '+' | tr ' ' ',')
  log=$work/run.$name.log
  read -r -a plusargs <<< "$test"
  timeout "$limit" "$work/obj/bench" +verilator+seed+1 "${plusargs[@]}" +period_ns=1 > "$log" 2>&1
  status=$?

  bench=fail
  grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" && bench=pass
  counts=()
  for slice in 0 1 2 3; do
    line=$(grep -E "^GATE_HOLD slice $slice checks" "$log" | tail -1)
    if [ -n "$line" ]; then
      counts+=("$(echo "$line" | awk '{print $5 "/" $7 ", misses " $9}')")
    else
      counts+=("none")
    fi
  done
  printf '%-24s %-6s %-28s %-28s %-28s %-28s\n' "$name" "$bench" "${counts[@]}"

  verdict=pass
  [ $status -eq 124 ] && { echo "  time-out after $limit s"; verdict=fail; }
  [ $status -ne 0 ] && [ $status -ne 124 ] && { echo "  bench exited with $status"; verdict=fail; }
  [ "$bench" = pass ] || verdict=fail
  if grep -q "GATE_HOLD FAIL" "$log"; then
    grep "GATE_HOLD FAIL" "$log" | head -4 | sed 's/^/  /'
    verdict=fail
  fi
  grep -q "^GATE_HOLD PASS" "$log" || verdict=fail
  [ "$verdict" = pass ] || failed+=("$name")
done

if [ ${#failed[@]} -ne 0 ]; then
  fail "${failed[*]} (logs in $work)"
fi
echo "GATE_HOLD PASS: ${#tests[@]} runs"
exit 0
