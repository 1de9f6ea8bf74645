#!/usr/bin/env bash
# Pin-order check self-test

set -uo pipefail
odb_in=${1:?usage: selftest_pin_order.sh TOP.odb}
folder=build/selftest/pin_order
guide=$folder/integration.rst
moved="phy2_data[5]"
pattern="phy2_data\[5\]"
rm -rf "$folder" && mkdir -p "$folder"

if [[ ! -f $odb_in ]]; then
  echo "selftest-pin-order: FAIL no database $odb_in"
  exit 1
fi

# Write tables of the unbroken layout into a copy of the guide, so that the
# test does not hang on whether the guide's own tables are up to date
echo "selftest-pin-order: writing the tables of $odb_in into $guide"
cp doc/integration.rst "$guide"
if ! openroad -python -exit scripts/pin_order.py "$odb_in" --write "$guide" > "$folder/write.log" 2>&1; then
  echo "selftest-pin-order: FAIL the tables could not be written (see $folder/write.log)"
  exit 1
fi

# Accept the unbroken layout
echo "selftest-pin-order: comparing the unbroken layout"
if ! openroad -python -exit scripts/pin_order.py "$odb_in" --check "$guide" > "$folder/unbroken.log" 2>&1; then
  echo "selftest-pin-order: FAIL the comparison rejected the layout its tables came from (see $folder/unbroken.log)"
  exit 1
fi

# Move one pin in a copy
echo "selftest-pin-order: moving one pin in a copy of $odb_in"
if ! openroad -python -exit tests/cases/pin_order_break.py "$odb_in" "$folder/broken.odb" > "$folder/break.log" 2>&1; then
  echo "selftest-pin-order: FAIL the broken copy could not be made (see $folder/break.log)"
  exit 1
fi
grep "^broken:" "$folder/break.log" | sed 's/^/selftest-pin-order: /'

# Both the comparison and the floorplan check must name that pin, and only it
echo "selftest-pin-order: comparing the broken copy"
openroad -python -exit scripts/pin_order.py "$folder/broken.odb" --check "$guide" > "$folder/compare.log" 2>&1
status=$?
grep "^pin_order: \(DIFF\|FAIL\|PASS\)" "$folder/compare.log" | sed 's/^/selftest-pin-order: /'
if [[ $status -ne 1 ]] || ! grep -q "DIFF $pattern moved" "$folder/compare.log" \
    || [[ $(grep -c "DIFF" "$folder/compare.log") -ne 1 ]]; then
  echo "selftest-pin-order: FAIL the comparison exited with $status and did not name $moved alone"
  exit 1
fi

echo "selftest-pin-order: running the floorplan check on the broken copy"
openroad -python -exit scripts/check_floorplan.py newmarket_agg "$folder/broken.odb" flow/newmarket_agg/config.mk \
  --pins "$guide" > "$folder/check.log" 2>&1
status=$?
grep "FAIL: pin order" "$folder/check.log" | sed 's/^/selftest-pin-order: /'
if [[ $status -ne 1 ]] || ! grep -q "FAIL: pin order: $pattern moved" "$folder/check.log" \
    || [[ $(grep -c "FAIL: pin order:" "$folder/check.log") -ne 1 ]]; then
  echo "selftest-pin-order: FAIL the floorplan check exited with $status and did not name $moved alone"
  exit 1
fi
echo "selftest-pin-order: PASS the check rejected the moved pin"
