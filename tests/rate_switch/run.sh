#!/usr/bin/env bash
# Rate-switch pulse check

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
python=${PYTHON:-python3}
build_limit=${SWITCH_BUILD_TIMEOUT:-1200}
run_limit=${SWITCH_TIMEOUT:-600}
seed=${SWITCH_SEED:-1}
patch_file=""
work=$root/build/checks/rate_switch

if [ "${1:-}" = "--selftest" ]; then
  patch_file=$root/tests/cases/rate_switch_selftest.patch
  work=$root/build/checks/rate_switch_selftest
fi
name=$([ -n "$patch_file" ] && echo selftest-switch || echo check-switch)

fail() {
  echo "$name: $*"
  echo "$name: FAIL"
  exit 1
}

# Check the tools and inputs
for tool in verilator timeout "$python"; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for file in $root/tb/newmarket_agg_tb.sv $root/tb/models/*.sv $root/designs/newmarket_agg.json \
            $root/tests/rate_switch/rate_switch_top.sv $root/tests/rate_switch/cells.sv \
            $root/tests/cases/rate_switch/script.hex $root/tests/cases/rate_switch/expected.hex; do
  [ -f "$file" ] || fail "missing $file"
done
rtl_files=$("$python" -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/designs/newmarket_agg.json") || fail "cannot read the file list"
for file in $rtl_files; do
  [ -f "$root/$file" ] || fail "missing $file"
done

rm -rf "$work"
mkdir -p "$work"

# Break a copy of the RTL on purpose for the self-test
sources=""
for file in $rtl_files; do
  sources="$sources $root/$file"
done
if [ -n "$patch_file" ]; then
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

# Build the bench with the monitor as the top
echo "$name: building with $(verilator --version)"
start=$(date +%s)
timeout "$build_limit" verilator --binary --timing -j 4 --timescale 1ns/1ps \
  --top-module rate_switch_top -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$work/obj" -o rate_switch \
  $sources $root/tb/models/*.sv "$root/tests/rate_switch/cells.sv" \
  "$root/tb/newmarket_agg_tb.sv" "$root/tests/rate_switch/rate_switch_top.sv" \
  > "$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "build timed out after $build_limit s"
[ $status -eq 0 ] || { grep "%Error" "$work/build.log" | head -20; fail "build failed, see $work/build.log"; }
echo "$name: built in $(( $(date +%s) - start )) s"

# Run from the project root, where the bench finds its cases
echo "$name: running +test=rate_switch +seed=$seed"
start=$(date +%s)
(cd "$root" && timeout "$run_limit" "$work/obj/rate_switch" +test=rate_switch +seed=$seed) \
  2>&1 | tee "$work/run.log" | grep --line-buffered -E "switch [0-9]|rate |PULSE|ERROR|MUX|SWITCHES|BENCH|MONITOR"
status=${PIPESTATUS[0]}
echo "$name: ran in $(( $(date +%s) - start )) s"
[ $status -eq 124 ] && fail "run timed out after $run_limit s"
[ $status -eq 0 ] || fail "run exited with status $status"
grep -q "^MONITOR " "$work/run.log" || fail "the monitor printed no summary"

if [ -z "$patch_file" ]; then
  grep -q "^BENCH PASS" "$work/run.log" || fail "the bench did not pass"
  grep -q "^MONITOR PASS" "$work/run.log" || fail "the monitor found a fault"
else
  # The self-test passes only if the run completed and a narrow pulse was caught
  grep -q "PULSE" "$work/run.log" && grep -q "^MONITOR FAIL" "$work/run.log" ||
    fail "the broken mux was not caught"
  echo "$name: the broken mux was caught"
fi
echo "$name: PASS"
