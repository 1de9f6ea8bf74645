#!/usr/bin/env bash
# Check verdict

set -uo pipefail

if [[ $# -lt 3 ]]; then
  echo "usage: verdict.sh NAME LOG... -- REPORT..." >&2
  exit 2
fi
name=$1
shift
logs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  logs+=("$1")
  shift
done
shift
failed=0

# Read the check reports
for report in "$@"; do
  if [[ ! -s $report ]]; then
    echo "$name: FAIL report $report is missing or empty"
    failed=1
    continue
  fi
  while read -r line; do
    echo "$name: $line"
    [[ $line == PASS* ]] || failed=1
  done < "$report"
done

# Find constraints that matched nothing
for log in "${logs[@]}"; do
  if [[ ! -s $log ]]; then
    echo "$name: FAIL log $log is missing or empty"
    failed=1
  elif grep -E '^\[WARNING STA-[0-9]+\] .* not found\.' "$log"; then
    echo "$name: FAIL $log shows constraints that match nothing"
    failed=1
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "$name: FAILED"
  exit 1
fi
echo "$name: all checks passed"
