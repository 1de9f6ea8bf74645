#!/usr/bin/env bash
# Flow stage runner

set -euo pipefail

if [[ $# -lt 5 ]]; then
  echo "usage: stage.sh NAME STAMP OUTPUT INPUT... -- COMMAND..." >&2
  exit 2
fi
name=$1
stamp=$2
output=$3
shift 3
inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  inputs+=("$1")
  shift
done
if [[ $# -lt 2 ]]; then
  echo "$name: no command after --" >&2
  exit 2
fi
shift

# Hash the inputs and the command
#
# Each stage lists the stamp of the stage before it among its inputs, so a
# change in content ripples down the flow while a new timestamp alone does not.
for input in "${inputs[@]}"; do
  if [[ ! -f $input ]]; then
    echo "$name: input $input is missing" >&2
    exit 1
  fi
done
hash=$({ for input in "${inputs[@]}"; do printf '%s\n' "$input"; cat "$input"; done; printf '%s\n' "$@"; } | sha1sum | cut -d' ' -f1)

# Skip a stage whose inputs are unchanged
if [[ -f $output && -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  echo "$name: up to date"
  exit 0
fi

# Run the stage
echo "$name: running"
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
start=$SECONDS
"$@"
if [[ ! -f $output ]]; then
  echo "$name: $output was not written" >&2
  exit 1
fi
echo "$hash" > "$stamp"
echo "$name: done in $((SECONDS - start)) s"
