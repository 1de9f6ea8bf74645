#!/usr/bin/env bash
# Four-state reset check

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
python=${PYTHON:-python3}
time_limit=${FOUR_STATE_TIMEOUT:-600}
patch_file=""
work=$root/build/checks/four_state

if [ "${1:-}" = "--selftest" ]; then
  patch_file=$root/tests/cases/four_state_selftest.patch
  work=$root/build/checks/four_state_selftest
fi
name=$([ -n "$patch_file" ] && echo selftest-four-state || echo check-four-state)

fail() {
  echo "$name: $*"
  echo "$name: FAIL"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp timeout "$python"; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_files="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
            $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
for file in $cell_files $root/tb/models/*.sv $root/designs/newmarket_agg.json; do
  [ -f "$file" ] || fail "missing $file"
done

# Copy the RTL in the design's file order
rm -rf "$work"
mkdir -p "$work/rtl"
rtl_files=$("$python" -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/designs/newmarket_agg.json") || fail "cannot read the file list"
copies=""
for file in $rtl_files; do
  [ -f "$root/$file" ] || fail "missing $file"
  mkdir -p "$work/$(dirname "$file")"
  cp "$root/$file" "$work/$file"
  copies="$copies $work/$file"
done
echo "$name: $(echo $rtl_files | wc -w) RTL files copied to $work"

# Break the copy on purpose for the self-test
expected=""
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "missing $patch_file"
  head -1 "$patch_file" | grep -q "deliberate test bug" || fail "$patch_file is not a test bug"
  expected=$(sed -n 's/^Expected: //p' "$patch_file")
  [ -n "$expected" ] || fail "$patch_file names no expected signal"
  patch -p1 -d "$work" < "$patch_file" > "$work/patch.log" 2>&1 || {
    cat "$work/patch.log"
    fail "the test bug does not apply"
  }
  echo "$name: applied $(basename "$patch_file"), expecting $expected to fail"
fi

"$python" "$root/tests/four_state/icarus_rewrite.py" $copies || fail "Icarus rewrite failed"

# Compile
echo "$name: compiling with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" \
  "$root/tests/four_state/four_state_tb.sv" $copies $root/tb/models/*.sv $cell_files \
  > "$work/compile.log" 2>&1 || {
  grep -v "sorry: ifnone\|sorry: constant selects" "$work/compile.log" | head -20
  fail "compile failed, see $work/compile.log"
}

# The kit's flops and clock gates clock through delayed timing-check signals
grep -q "will not be driven" "$work/compile.log" &&
  fail "$(command -v iverilog) leaves the cell models' delayed signals undriven, Icarus 13 or later is needed"
echo "$name: compiled, $(grep -c 'sorry' "$work/compile.log") unsupported timing or sensitivity notes in compile.log"

# Run both modes
result=0
for mode in hs ls; do
  log=$work/$mode.log
  plusargs=$([ $mode = ls ] && echo +ls || true)
  echo "$name: running $mode"
  start=$(date +%s)
  timeout "$time_limit" vvp -n "$work/four_state.vvp" $plusargs > "$log" 2>&1
  status=$?
  grep -E "^\[|^control|^data|^FAIL|FOUR-STATE" "$log" | sed "s/^/  $mode: /"
  echo "$name: $mode took $(( $(date +%s) - start )) s"
  if [ $status -eq 124 ]; then
    echo "$name: $mode timed out after $time_limit s"
    result=1
    continue
  fi
  if [ $status -ne 0 ]; then
    echo "$name: $mode exited with status $status"
    result=1
    continue
  fi

  if [ -z "$patch_file" ]; then
    grep -q "^FOUR-STATE PASS $mode$" "$log" || result=1
  else
    # The self-test passes only if the bench ran to its verdict and named the bug
    if grep -q "^FOUR-STATE FAIL $mode$" "$log" && grep -q "FAIL $expected " "$log"; then
      echo "$name: $mode failed as expected on $expected"
    else
      echo "$name: $mode did not fail on $expected"
      result=1
    fi
  fi
done

[ $result -eq 0 ] || fail "see the logs in $work"
echo "$name: PASS"
