#!/usr/bin/env bash
# ============================================================================
# handoff_check.sh : every hand-off view present and filled
# ============================================================================

# Arguments: the hand-off folder, then the file name of each view

set -uo pipefail

if [ $# -lt 2 ]; then
  echo "HANDOFF FAIL: no folder or no views given"
  exit 1
fi
folder=$1
shift

failed=0
for view in "$@"; do
  file=$folder/$view
  if [ ! -e "$file" ]; then
    echo "HANDOFF FAIL missing $view"
    failed=$((failed + 1))
    continue
  fi
  if [ ! -s "$file" ]; then
    echo "HANDOFF FAIL empty $view"
    failed=$((failed + 1))
    continue
  fi

  # A standalone constraint file names no internal reference pin and reads
  # no other file
  if [[ $view == *.sdc ]] && grep -qE -- '-reference_pin|^[[:space:]]*source([[:space:]]|$)' "$file"; then
    echo "HANDOFF FAIL reference pin or source command in $view"
    failed=$((failed + 1))
    continue
  fi
  printf 'HANDOFF %-32s %12d bytes\n' "$view" "$(stat -c %s "$file")"
done

if [ $failed -gt 0 ]; then
  echo "HANDOFF FAIL: $failed of $# views missing, empty or not standalone in $folder"
  exit 1
fi
echo "HANDOFF PASS: $# views in $folder"
