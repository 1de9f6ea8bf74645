#!/usr/bin/env bash
# Partition views for the top

set -euo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: lane_views.sh PARTITION_WORK OUT_DIR ORFS_COMMAND" >&2
  exit 2
fi
lane_work=$1
out=$2
orfs=$3
official=$lane_work/views
results=$lane_work/results/asap7/agg_lane/base
modes=(hs ls shift)
files=(agg_lane.lef)
for mode in "${modes[@]}"; do
  files+=("agg_lane_${mode}_slow.lib" "agg_lane_${mode}_fast.lib")
done
mkdir -p "$out"

# Take the partition's own views when they are complete and newer than its
# final database. The placed views carry an ideal clock, whose pin load of
# 1.3 pF stalls the top's tree.
complete=1
for file in "${files[@]}"; do
  if [[ ! -s $official/$file || ( -f $results/6_final.odb && $official/$file -ot $results/6_final.odb ) ]]; then
    complete=0
  fi
done
if [[ $complete == 1 ]]; then
  for file in "${files[@]}" agg_lane_hs_typical.lib agg_lane_insertion_{slow,typical,fast}.tcl; do
    if [[ -s $official/$file ]] && ! cmp -s "$official/$file" "$out/$file"; then
      cp "$official/$file" "$out/$file"
      echo "lane views: $file from the partition flow"
    fi
  done
  exit 0
fi

# Otherwise write them from the partition's final database and parasitics,
# one session a corner, as the partition flow does
for file in 6_final.odb 6_final.spef; do
  if [[ ! -s $results/$file ]]; then
    echo "lane views: neither complete views nor $results/$file" >&2
    exit 1
  fi
done
snapshot=$out/source
mkdir -p "$snapshot"
for file in 6_final.odb 6_final.spef; do
  if ! cmp -s "$results/$file" "$snapshot/$file"; then
    cp "$results/$file" "$snapshot/$file"
  fi
done
stamp=$(cat "$snapshot/6_final.odb" "$snapshot/6_final.spef" | sha1sum | cut -d' ' -f1)
if [[ -f $out/source.sha1 && $(cat "$out/source.sha1") == "$stamp" ]]; then
  echo "lane views: up to date with the partition's final database"
  exit 0
fi
rm -f "$out/source.sha1" "$out"/agg_lane*.lib "$out/agg_lane.lef"

# Write every mode at the slow and fast corners, and HS at the typical one
runs=()
for mode in "${modes[@]}"; do
  runs+=("$mode slow" "$mode fast")
done
runs+=("hs typical")
pids=()
for run in "${runs[@]}"; do
  read -r mode corner <<< "$run"
  lef=""
  if [[ $mode == hs && $corner == slow ]]; then
    lef=$out/agg_lane.lef
  fi
  echo "lane views: $mode at the $corner corner"
  $orfs run RUN_SCRIPT="$PWD/flow/common/abstract.tcl" RUN_LOG_NAME_STEM="views_${mode}_$corner" \
    ABSTRACT_ODB="$snapshot/6_final.odb" ABSTRACT_SPEF="$snapshot/6_final.spef" \
    ABSTRACT_MODE="$mode" ABSTRACT_CORNER="$corner" \
    ABSTRACT_SDC="$PWD/constraints/agg_lane_$mode.sdc" \
    ABSTRACT_LIB="$out/agg_lane_${mode}_$corner.lib" ABSTRACT_LEF="$lef" > "$out/views_${mode}_$corner.log" 2>&1 &
  pids+=($!)

  # Keep at most four sessions busy
  if [[ ${#pids[@]} -ge 4 ]]; then
    wait "${pids[0]}" || { echo "lane views: a session failed, see $out" >&2; exit 1; }
    pids=("${pids[@]:1}")
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid" || { echo "lane views: a session failed, see $out" >&2; exit 1; }
done
for file in "${files[@]}" agg_lane_hs_typical.lib; do
  if [[ ! -s $out/$file ]]; then
    echo "lane views: $file was not written" >&2
    exit 1
  fi
done
echo "$stamp" > "$out/source.sha1"
echo "lane views: written from the partition's final database"
