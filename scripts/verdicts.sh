#!/usr/bin/env bash
# ============================================================================
# verdicts.sh : summary of the sign-off steps
# ============================================================================
set -uo pipefail

folder=${1:?usage: verdicts.sh FOLDER}
expected=(build-rop_slice signoff-rop_slice build-kewanee_rop signoff-kewanee_rop checks scan-shift four-state
          handoff)
failed=0
first=
last=

seconds() { date -d "$1" +%s 2> /dev/null; }

printf '%-20s %-4s %-19s  %-19s  %7s  %s\n' step rc start end minutes "last line"
for step in "${expected[@]}"; do
  record=$folder/$step
  if [[ ! -f $record.start ]]; then
    printf '%-20s %-4s %-19s  %-19s  %7s  %s\n' "$step" -- -- -- -- "not run"
    failed=1
    continue
  fi
  start=$(< "$record.start")
  if [[ ! -f $record.rc || ! -f $record.end || ! -f $record.log ]]; then
    printf '%-20s %-4s %-19s  %-19s  %7s  %s\n' "$step" -- "$start" -- -- "stopped before its end"
    failed=1
    continue
  fi
  rc=$(< "$record.rc")
  end=$(< "$record.end")
  line=$(tail -n 1 "$record.log")

  # A record that can't be read fails the step.
  from=$(seconds "$start")
  to=$(seconds "$end")
  if [[ ! $rc =~ ^[0-9]+$ || -z $from || -z $to ]]; then
    printf '%-20s %-4s %-19s  %-19s  %7s  %s\n' "$step" -- "$start" "$end" -- "unreadable record"
    failed=1
    continue
  fi
  printf '%-20s %-4s %-19s  %-19s  %7d  %s\n' "$step" "$rc" "$start" "$end" $(( (to - from) / 60 )) "$line"
  [[ $rc == 0 ]] || failed=1

  # An OPEN verdict exits 0 but is not signed off.
  if [[ $step == signoff-* && $line != "SIGNOFF PASS"* ]]; then
    failed=1
  fi

  [[ -z $first || $from -lt $first ]] && first=$from
  [[ -z $last || $to -gt $last ]] && last=$to
done

if [[ -n $first ]]; then
  elapsed=$(( last - first ))
  printf 'wall time %d:%02d, from %s to %s\n' $(( elapsed / 3600 )) $(( elapsed % 3600 / 60 )) \
    "$(date -d "@$first" '+%F %T')" "$(date -d "@$last" '+%F %T')"
fi

if (( failed )); then
  echo "SIGNOFF STEPS: NOT PASSED"
  exit 1
fi
echo "SIGNOFF STEPS: PASSED"
