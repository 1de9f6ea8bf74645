#!/usr/bin/env bash
# Rate-switch pulse check

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
python=${PYTHON:-python3}
seed=${SWITCH_SEED:-1}
netlist=0
selftest=0
lane_netlist=$root/build/signoff/agg_lane/layout/final.v
top_netlist=$root/build/signoff/newmarket_agg/layout/final.v

usage="usage: run.sh [--selftest] [--netlist [--lane LANE.v|.odb] [--top TOP.v|.odb]]"
while [ $# -gt 0 ]; do
  case $1 in
    --selftest) selftest=1 ;;
    --netlist) netlist=1 ;;
    --lane|--top)
      [ $# -ge 2 ] || { echo "$usage"; exit 1; }
      if [ "$1" = --lane ]; then lane_netlist=$2; else top_netlist=$2; fi
      shift ;;
    *) echo "$usage"; exit 1 ;;
  esac
  shift
done

# Names, work folders and time limits of the four variants
if [ $netlist -eq 1 ]; then
  name=check-switch-netlist
  work=$root/build/checks/rate_switch_netlist
  build_limit=${SWITCH_BUILD_TIMEOUT:-1800}
  run_limit=${SWITCH_TIMEOUT:-2400}
  points=10
else
  name=check-switch
  work=$root/build/checks/rate_switch
  build_limit=${SWITCH_BUILD_TIMEOUT:-1200}
  run_limit=${SWITCH_TIMEOUT:-600}
  points=5
fi
if [ $selftest -eq 1 ]; then
  name=${name/check-/selftest-}
  work=${work}_selftest
fi
delays=""
[ $netlist -eq 1 ] && delays=" (zero delay, no SDF)"

fail() {
  echo "$name: $*"
  echo "$name: FAIL$delays"
  exit 1
}

# Check the tools and inputs
for tool in verilator timeout stdbuf "$python"; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for file in $root/tb/newmarket_agg_tb.sv $root/tb/models/*.sv $root/tests/rate_switch/clock_pulse_monitor.sv \
            $root/tests/cases/rate_switch/script.hex $root/tests/cases/rate_switch/expected.hex; do
  [ -f "$file" ] || fail "missing $file"
done
if [ $netlist -eq 1 ]; then
  for file in "$lane_netlist" "$top_netlist" $root/tests/rate_switch/netlist_bench.py; do
    [ -f "$file" ] || fail "missing $file"
  done
else
  for file in $root/designs/newmarket_agg.json $root/tests/rate_switch/rate_switch_top.sv \
              $root/tests/rate_switch/cells.sv; do
    [ -f "$file" ] || fail "missing $file"
  done
  rtl_files=$("$python" -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/designs/newmarket_agg.json") || fail "cannot read the file list"
  for file in $rtl_files; do
    [ -f "$root/$file" ] || fail "missing $file"
  done
fi

rm -rf "$work"
mkdir -p "$work"

if [ $netlist -eq 1 ]; then
  # Break a copy of the top netlist on purpose for the self-test
  if [ $selftest -eq 1 ]; then
    break_script=$root/tests/cases/rate_switch_netlist_break.py
    [ -f "$break_script" ] || fail "missing $break_script"
    head -1 "$break_script" | grep -q "deliberate test bug" || fail "$break_script is not a test bug"
    breaking="--break-top $break_script"
  fi

  # Cell models from Liberty and a monitor on each mux output
  "$python" "$root/tests/rate_switch/netlist_bench.py" --lane "$lane_netlist" --top "$top_netlist" \
    --work "$work/bench" --tag "$name" ${breaking:-} || fail "cannot set up the netlist bench"
  sources=$(cat "$work/bench/sources.txt") || fail "no source list"
  top_module=rate_switch_netlist_top
  echo "$name: zero delay, no SDF: Verilator cannot annotate SDF, so every cell switches at once"
else
  # Break a copy of the RTL on purpose for the self-test
  sources=""
  for file in $rtl_files; do
    sources="$sources $root/$file"
  done
  if [ $selftest -eq 1 ]; then
    patch_file=$root/tests/cases/rate_switch_selftest.patch
    [ -f "$patch_file" ] || fail "missing $patch_file"
    head -1 "$patch_file" | grep -q "deliberate test bug" || fail "$patch_file is not a test bug"
    sources=""
    for file in $rtl_files; do
      mkdir -p "$work/$(dirname "$file")"
      cp "$root/$file" "$work/$file"
      sources="$sources $work/$file"
    done
    patch -p1 -d "$work" < "$patch_file" > "$work/patch.log" 2>&1 || {
      cat "$work/patch.log"
      fail "the test bug does not apply"
    }
    echo "$name: applied $(basename "$patch_file") to a copy in $work"
  fi
  sources="$sources $root/tb/models/*.sv $root/tests/rate_switch/cells.sv $root/tb/newmarket_agg_tb.sv \
    $root/tests/rate_switch/clock_pulse_monitor.sv $root/tests/rate_switch/rate_switch_top.sv"
  top_module=rate_switch_top
fi

# Build the bench with the monitors as the top
echo "$name: building with $(verilator --version)"
start=$(date +%s)
timeout "$build_limit" verilator --binary --timing -j 4 --timescale 1ns/1ps \
  --top-module $top_module -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$work/obj" -o rate_switch $sources > "$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "build timed out after $build_limit s"
[ $status -eq 0 ] || { grep "%Error" "$work/build.log" | head -20; fail "build failed, see $work/build.log"; }
echo "$name: built in $(( $(date +%s) - start )) s"

# Run from the project root, where the bench finds its cases, with the
# bench's lines passed on as they come
echo "$name: running +test=rate_switch +seed=$seed"
start=$(date +%s)
(cd "$root" && timeout "$run_limit" stdbuf -oL "$work/obj/rate_switch" +test=rate_switch +seed=$seed) \
  2>&1 | tee "$work/run.log" | grep --line-buffered -E "switch [0-9]|rate |PULSE|ERROR|MUX|SWITCHES|SCAN|BENCH|MONITOR"
status=${PIPESTATUS[0]}
echo "$name: ran in $(( $(date +%s) - start )) s"
[ $status -eq 124 ] && fail "run timed out after $run_limit s"
[ $status -eq 0 ] || fail "run exited with status $status"
grep -q "^MONITOR " "$work/run.log" || fail "the monitor printed no summary"

# Judge the run
problems=()
grep -q "^BENCH PASS" "$work/run.log" || problems+=("the bench did not pass")
grep -q "^MONITOR PASS" "$work/run.log" || problems+=("the monitor found a fault")
summaries=$(grep -c "^MUX " "$work/run.log")
[ "$summaries" -eq $points ] || problems+=("the monitor summed up $summaries of $points mux outputs")
narrow=$(sed -n 's/^MUX .*narrow pulses \([0-9]*\):.*/\1/p' "$work/run.log" | awk '{ sum += $1 } END { print sum + 0 }')
[ "$narrow" -eq 0 ] || problems+=("$narrow narrow pulses")

if [ $selftest -eq 0 ]; then
  [ ${#problems[@]} -eq 0 ] || fail "$(IFS=';'; echo "${problems[*]}" | sed 's/;/; /g')"
else
  # The self-test passes only if the run completed and the check failed on a narrow core pulse
  [ ${#problems[@]} -gt 0 ] || fail "the check passed the broken mux"
  echo "$name: the check reported: $(IFS=';'; echo "${problems[*]}" | sed 's/;/; /g'): FAIL"
  grep -q " PULSE core: " "$work/run.log" || fail "the check failed, but with no narrow pulse at the core mux"
  echo "$name: first narrow pulse: $(grep -m1 " PULSE core: " "$work/run.log")"
  echo "$name: the broken mux was caught"
fi
echo "$name: PASS$delays"
