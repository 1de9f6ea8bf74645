#!/usr/bin/env bash
# Hand-off check self-test

set -uo pipefail
good=${1:?usage: handoff_selftest.sh HANDOFF_FOLDER WORK_FOLDER}
folder=${2:?usage: handoff_selftest.sh HANDOFF_FOLDER WORK_FOLDER}
broken=$folder/broken

# Break a hand-off copy
rm -rf "$folder"
mkdir -p "$folder"
echo "selftest-handoff: breaking a copy of $good"
if ! python3 tests/cases/handoff_break.py "$good" "$broken"; then
  echo "selftest-handoff: FAIL the broken copy could not be made"
  exit 1
fi

# Expect a failure per fault
echo "selftest-handoff: checking the broken copy"
scripts/handoff_check.sh "$broken" > "$folder/check.log" 2>&1
status=$?
sed 's/^/  | /' "$folder/check.log"
if [[ $status -eq 0 ]]; then
  echo "selftest-handoff: FAIL the check passed a broken hand-off"
  exit 1
fi
for wanted in \
  "agg_lane_hs_slow: Liberty pins: phy_lock is output in the agg_lane_hs_slow.lib but input in the agg_lane.v" \
  "agg_lane_hs_slow: clock pins: rx_clk is in the agg_lane_hs_slow.sdc but not in the agg_lane_hs_slow.lib" \
  "newmarket_agg_hs_slow: LEF signal pins: isp_ready_n is in the newmarket_agg.lef but not in the newmarket_agg.v" \
  "manifest: agg_lane/agg_lane_hs_slow.lib differs from the manifest"; do
  if ! grep -qF "FAIL $wanted" "$folder/check.log"; then
    echo "selftest-handoff: FAIL the check missed: $wanted"
    exit 1
  fi
done
echo "selftest-handoff: PASS the check rejected the broken hand-off for each fault"
