#!/usr/bin/env bash
# ============================================================================
# step.sh : one sign-off step with its log, exit code and times
# ============================================================================
set -uo pipefail

usage="usage: step.sh FOLDER NAME 'STEPS NEEDED' COMMAND..."
folder=${1:?$usage}
name=${2:?$usage}
needed=${3?$usage}
shift 3
(( $# )) || { echo "$usage" >&2; exit 2; }

log=$folder/$name.log
mkdir -p "$folder"
rm -f "$folder/$name.rc" "$folder/$name.end"
date '+%F %T' > "$folder/$name.start"

# Steps needed
missing=
for step in $needed; do
  [[ $(cat "$folder/$step.rc" 2> /dev/null) == 0 ]] || missing+=" $step"
done

if [[ -n $missing ]]; then
  echo "not run: needs${missing}, which did not pass" > "$log"
  rc=1
else
  { printf '$'; printf ' %q' "$@"; echo; "$@"; } > "$log" 2>&1
  rc=$?
fi

echo "$rc" > "$folder/$name.rc"
date '+%F %T' > "$folder/$name.end"

# The step's exit code stays in its record, and this script returns 0 so
# that make goes on to the other steps, which read the record themselves.
printf '%-20s rc %-3s %s to %s  %s\n' "$name" "$rc" "$(< "$folder/$name.start")" \
  "$(< "$folder/$name.end")" "$(tail -n 1 "$log")"
