#!/usr/bin/env bash
# Floorplan check self-test

set -uo pipefail
odb_in=${1:?usage: selftest_floorplan.sh PLACED.odb}
folder=build/selftest/floorplan
mkdir -p "$folder"

# Break a copy of the placed lane
echo "selftest-floorplan: breaking a copy of $odb_in"
if ! openroad -python -exit tests/cases/floorplan_break.py "$odb_in" "$folder/broken.odb" > "$folder/break.log" 2>&1; then
  echo "selftest-floorplan: FAIL the broken copy could not be made (see $folder/break.log)"
  exit 1
fi

# The check must reject it for both faults
echo "selftest-floorplan: checking the broken copy"
openroad -python -exit scripts/check_floorplan.py agg_lane "$folder/broken.odb" flow/agg_lane/config.mk stitched > "$folder/check.log" 2>&1
status=$?
if [[ $status -ne 1 ]]; then
  echo "selftest-floorplan: FAIL the check exited with $status on a broken floorplan"
  exit 1
fi
for wanted in "FAIL: EB macros face each other" "pin phy_data\[0\] .* is not on the south edge"; do
  if ! grep -q "$wanted" "$folder/check.log"; then
    echo "selftest-floorplan: FAIL the check missed: $wanted"
    exit 1
  fi
done
echo "selftest-floorplan: PASS the check rejected the broken floorplan"
