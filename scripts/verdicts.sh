#!/usr/bin/env bash
# ============================================================================
# verdicts.sh : summary of the sign-off steps
# ============================================================================
set -uo pipefail

folder=${1:?usage: verdicts.sh FOLDER}
expected=(build-rop_slice signoff-rop_slice build-kewanee_rop signoff-kewanee_rop checks scan-shift four-state)
failed=0

printf '%-22s %-4s %s\n' step rc "last line"
for step in "${expected[@]}"; do
  if [[ ! -f $folder/$step.rc || ! -f $folder/$step.log ]]; then
    printf '%-22s %-4s %s\n' "$step" -- "not run"
    failed=1
    continue
  fi
  rc=$(cat "$folder/$step.rc")
  last=$(tail -n 1 "$folder/$step.log")
  printf '%-22s %-4s %s\n' "$step" "$rc" "$last"
  [[ $rc == 0 ]] || failed=1

  # An OPEN verdict exits 0 but is not signed off.
  if [[ $step == signoff-* && $last != "SIGNOFF PASS"* ]]; then
    failed=1
  fi
done

if (( failed )); then
  echo "SIGNOFF STEPS: NOT PASSED"
  exit 1
fi
echo "SIGNOFF STEPS: PASSED"
