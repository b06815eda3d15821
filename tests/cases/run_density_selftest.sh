#!/bin/bash
# Cell density check self-test
# Usage: run_density_selftest.sh GOOD_ODB WORK_DIR PNR_COMMAND...
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
good=$1
work=$2
shift 2
mkdir -p "$work"

fail() {
    echo "[density-selftest] FAIL $1"
    exit 1
}

[ -f "$good" ] || fail "the layout $good does not exist"

# Expect the good layout to pass
echo "[density-selftest] control: $good must pass"
env DENSITY_DB="$good" DENSITY_REPORT="$work/control.rpt" "$@" scripts/density_report.tcl > "$work/control.log" 2>&1 \
    || fail "the check rejects the good layout, see $work/control.log"
grep '^FIGURE density_channel' "$work/control.log" | sed 's/^/[density-selftest]   /'

# Expect a limit between the densest lane channel and the next to fail on that channel alone
ranked=$(sed -n 's/^FIGURE density_\(channel[0-9]*\)_pct \([0-9.]*\)$/\2 \1/p' "$work/control.log" | sort -n)
[ -n "$ranked" ] || fail "the control gave no lane channel figure"
read -r top channel <<< "$(tail -n 1 <<< "$ranked")"
read -r second _ <<< "$(tail -n 2 <<< "$ranked" | head -n 1)"
awk -v top="$top" -v second="$second" 'BEGIN { exit !(top > second) }' \
    || fail "the densest lane channels tie at $top%, so no limit fails one alone"
limit=$(awk -v top="$top" -v second="$second" 'BEGIN { printf "%.2f", (top + second) / 2 }')
echo "[density-selftest] limit: $limit% must fail on $channel"
if env DENSITY_DB="$good" DENSITY_REPORT="$work/limit.rpt" DENSITY_LIMIT="$limit" "$@" scripts/density_report.tcl \
    > "$work/limit.log" 2>&1; then
    fail "the check passed $channel at $top% against $limit%"
fi
grep -q "^ERROR: lane channels above the limit: $channel$" "$work/limit.log" \
    || fail "the check failed, but not on $channel alone, see $work/limit.log"
grep '^ERROR' "$work/limit.log" | sed 's/^/[density-selftest]   /'

# Expect each edited layout to fail as its case says
for case in tests/cases/density/*.tcl; do
    name=$(basename "$case" .tcl)
    expect=$(sed -n 's/^# expect: //p' "$case")
    [ -n "$expect" ] || fail "$name: no '# expect:' line"
    echo "[density-selftest] $name: editing $good"
    CASE_INPUT=$good CASE_OUTPUT=$work/$name.odb "$@" "$case" > "$work/$name.edit.log" 2>&1 \
        || fail "$name: the edit did not run, see $work/$name.edit.log"
    echo "[density-selftest] $name: expecting '$expect'"
    if env DENSITY_DB="$work/$name.odb" DENSITY_REPORT="$work/$name.rpt" "$@" scripts/density_report.tcl \
        > "$work/$name.log" 2>&1; then
        fail "$name: the check passed a bad layout, see $work/$name.log"
    fi
    grep -qF "ERROR: $expect" "$work/$name.log" || fail "$name: the check failed for another reason, see $work/$name.log"
    grep '^ERROR' "$work/$name.log" | sed 's/^/[density-selftest]   /'
done

echo "[density-selftest] PASS the check fails on a lower limit, a crowded channel and a missing history macro"
