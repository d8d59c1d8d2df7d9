#!/usr/bin/env bash
# ============================================================================
# stamps.sh : content stamps of the flow's source files
# ============================================================================
set -euo pipefail

folder=${1:?usage: stamps.sh FOLDER FILE...}
shift
(( $# )) || exit 0

digests=$(sha256sum -- "$@")

# A stamp is replaced only when its digest differs, so its date is the
# first time that make saw the present content.
while read -r digest file; do
  stamp=$folder/$file.sha256
  if [[ -f $stamp && $(< "$stamp") == "$digest" ]]; then
    continue
  fi
  mkdir -p "${stamp%/*}"
  echo "$digest" > "$stamp.$$"
  mv -f "$stamp.$$" "$stamp"
done <<< "$digests"
