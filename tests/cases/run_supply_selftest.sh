#!/bin/bash
# Vertical supply check self-test
# Usage: run_supply_selftest.sh GOOD_ODB WORK_DIR PNR_COMMAND...
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
good=$1
work=$2
shift 2
mkdir -p "$work"

fail() {
    echo "[supply-selftest] FAIL $1"
    exit 1
}

[ -f "$good" ] || fail "the layout $good does not exist"

# Expect the good layout to pass
echo "[supply-selftest] control: $good must pass"
env SUPPLY_DB="$good" SUPPLY_REPORT="$work/control.rpt" "$@" scripts/vertical_supply.tcl > "$work/control.log" 2>&1 \
    || fail "the check rejects the good layout, see $work/control.log"
grep -E '^FIGURE supply_channel[0-9]+_Metal[0-9]+_edge_pct' "$work/control.log" | sed 's/^/[supply-selftest]   /'

# Expect a forced derating to fail on the edges it leaves short
echo "[supply-selftest] forced derating: Metal2 and Metal4 at 0.9 must fail"
if env SUPPLY_DB="$good" SUPPLY_REPORT="$work/forced.rpt" SUPPLY_ADJUSTMENTS="Metal2 0.9 Metal4 0.9" "$@" \
    scripts/vertical_supply.tcl > "$work/forced.log" 2>&1; then
    fail "the check passed a derating of 0.9, see $work/forced.log"
fi
grep -q '^ERROR: [0-9]* gcell edges beside the banks use more than their derated capacity$' "$work/forced.log" \
    || fail "the forced derating failed for another reason, see $work/forced.log"
grep '^ERROR' "$work/forced.log" | sed 's/^/[supply-selftest]   /'

# Expect each edited layout to fail as its case says
for case in tests/cases/supply/*.tcl; do
    name=$(basename "$case" .tcl)
    expect=$(sed -n 's/^# expect: //p' "$case")
    [ -n "$expect" ] || fail "$name: no '# expect:' line"
    echo "[supply-selftest] $name: editing $good"
    CASE_INPUT=$good CASE_OUTPUT=$work/$name.odb "$@" "$case" > "$work/$name.edit.log" 2>&1 \
        || fail "$name: the edit did not run, see $work/$name.edit.log"
    echo "[supply-selftest] $name: expecting '$expect'"
    if env SUPPLY_DB="$work/$name.odb" SUPPLY_REPORT="$work/$name.rpt" "$@" scripts/vertical_supply.tcl \
        > "$work/$name.log" 2>&1; then
        fail "$name: the check passed a bad layout, see $work/$name.log"
    fi
    grep -qF "ERROR: $expect" "$work/$name.log" || fail "$name: the check failed for another reason, see $work/$name.log"
    grep '^ERROR' "$work/$name.log" | sed 's/^/[supply-selftest]   /'
done

echo "[supply-selftest] PASS the check fails on a forced derating, cleared guides and a missing bank"
