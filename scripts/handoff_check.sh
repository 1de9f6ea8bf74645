#!/usr/bin/env bash
# Hand-off check

set -uo pipefail

out=$(realpath -m "${1:?usage: handoff_check.sh HANDOFF_FOLDER}")
sessions=${HANDOFF_SESSIONS:-3}
check=$out/check
project=$PWD
failed=0

say() { echo "check-handoff: $*"; }

if [[ ! -f $out/manifest.json ]]; then
  say "FAIL no hand-off in $out: it has no manifest.json"
  exit 1
fi
rm -rf "$check"
mkdir -p "$check"

# Check the manifest
python3 scripts/handoff_manifest.py verify "$out" || failed=$((failed + 1))

# List the timing models
if ! python3 scripts/handoff_manifest.py views "$out" > "$check/views.tsv"; then
  say "FAIL the manifest lists no timing model to check"
  exit 1
fi

# Read each view back
#
# The netlists and abstract are compared in each level's first session only.
declare -A seen
while IFS=$'\t' read -r level mode corner lefs libs; do
  name=${level}_${mode}_$corner
  layout=0
  if [[ -z ${seen[$level]:-} ]]; then
    layout=1
    seen[$level]=1
  fi
  if [[ $level == newmarket_agg ]]; then
    libs+=" $out/agg_lane/agg_lane_${mode}_$corner.lib"
  fi
  while (( $(jobs -rp | wc -l) >= sessions )); do
    wait -n || true
  done
  say "$name: reading back"
  (
    if CHECK_LEVEL=$level CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_DIR=$out CHECK_LEFS=$lefs CHECK_LIBS=$libs \
        CHECK_LAYOUT=$layout CHECK_REPORT=$check/$name.arcs openroad -no_init -no_splash -threads 1 -exit "$project/scripts/handoff_check.tcl" \
        > "$check/$name.log" 2>&1 && tail -1 "$check/$name.log" | grep -q ": PASS$"; then
      echo PASS > "$check/$name.verdict"
    else
      echo FAIL > "$check/$name.verdict"
    fi
    grep '^check-handoff: ' "$check/$name.log" || say "FAIL $name: the session printed no verdict, see $check/$name.log"
  ) &
done < "$check/views.tsv"
wait

# Sum up
shopt -s nullglob
views=0
for verdict in "$check"/*.verdict; do
  views=$((views + 1))
  [[ $(cat "$verdict") == PASS ]] || failed=$((failed + 1))
done
listed=$(wc -l < "$check/views.tsv")
if (( views == 0 || views != listed )); then
  say "FAIL $views of the $listed views listed were read back"
  exit 1
fi
if (( failed )); then
  say "FAIL $failed of $views views or the manifest do not agree with the netlists"
  exit 1
fi
say "PASS $views views and the manifest agree with the netlists, see $check"
