#!/bin/bash
# Floorplan check self-test

# Each case in tests/cases/floorplan breaks one rule of a good layout, and the check must fail on that rule.
# Usage: check_selftest.sh GOOD_DEF STAGE WORK_DIR PNR_COMMAND...
set -u
good=$1
stage=$2
work=$3
shift 3
mkdir -p "$work"
passed=0
failed=0

echo "[selftest] control: the good layout must pass"
if CHECK_DEF=$good CHECK_STAGE=$stage "$@" scripts/check_floorplan.tcl > "$work/control.log" 2>&1; then
    passed=$((passed + 1))
else
    echo "[selftest] FAIL control: the check rejects the good layout, see $work/control.log"
    failed=$((failed + 1))
fi

for case in tests/cases/floorplan/*.tcl; do
    name=$(basename "$case" .tcl)
    item=$(sed -n 's/^# expect: //p' "$case")
    if [ -z "$item" ]; then
        echo "[selftest] FAIL $name: no '# expect:' line"
        failed=$((failed + 1))
        continue
    fi
    echo "[selftest] $name: expecting $item to fail"
    if ! CASE_INPUT=$good CASE_OUTPUT=$work/$name.def "$@" "$case" > "$work/$name.edit.log" 2>&1; then
        echo "[selftest] FAIL $name: the edit did not run, see $work/$name.edit.log"
        failed=$((failed + 1))
        continue
    fi
    if CHECK_DEF=$work/$name.def CHECK_STAGE=$stage "$@" scripts/check_floorplan.tcl > "$work/$name.log" 2>&1; then
        echo "[selftest] FAIL $name: the check passed a bad layout"
        failed=$((failed + 1))
    elif grep -q "^FAIL  $item " "$work/$name.log"; then
        grep "^FAIL" "$work/$name.log" | sed "s/^/[selftest]   /"
        passed=$((passed + 1))
    else
        echo "[selftest] FAIL $name: the check failed, but not on $item, see $work/$name.log"
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
