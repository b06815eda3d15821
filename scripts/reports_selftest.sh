#!/bin/bash
# Layout report self-test
# Each case in tests/cases/reports breaks one rule of the final layout or its constraints, and its check must fail on it.
# Usage: reports_selftest.sh GOOD_DEF WORK_DIR PNR_COMMAND..., with SELFTEST_CASES naming some cases (default: all)
set -u
cd "$(dirname "$0")/.." || exit 2
good=$1
work=$2
shift 2
mkdir -p "$work"
passed=0
failed=0

fail() {
    echo "[selftest] FAIL $1"
    failed=$((failed + 1))
}

[ -f "$good" ] || { echo "[selftest] FAIL the layout $good does not exist"; exit 1; }
for case in ${SELFTEST_CASES:-tests/cases/reports/*}; do
    file=$(basename "$case")
    name=${file%.*}
    check=$(sed -n 's/^# check: //p' "$case")
    edit=$(sed -n 's/^# edit: //p' "$case")
    expect=$(sed -n 's/^# expect: //p' "$case")
    read -r -a settings <<< "$(sed -n 's/^# env: //p' "$case")"
    if [ -z "$check" ] || [ -z "$edit" ] || [ -z "$expect" ]; then
        fail "$name: the case lacks a check, edit or expect line"
        continue
    fi
    rule=${expect%% *}
    detail=""
    [ "$rule" != "$expect" ] && detail=${expect#* }

    # Edit the layout, with the case itself or the script that it names
    def=$good
    sdc=()
    case $file in *.sdc) sdc=(CHECK_SDC="$case") ;; esac
    [ "$edit" = yes ] && edit=$case
    if [ "$edit" != no ]; then
        echo "[selftest] $name: editing $good with $edit"
        def=$work/$name.def
        if ! CASE_INPUT=$good CASE_OUTPUT=$def "$@" "$edit" > "$work/$name.edit.log" 2>&1; then
            fail "$name: the edit did not run, see $work/$name.edit.log"
            continue
        fi
    fi

    # Run the check at the slow corner on placement estimates, and expect its rule to fail
    echo "[selftest] $name: $check, expecting $expect to fail"
    env CHECK_DEF="$def" CHECK_CORNERS=slow CHECK_REPORT="$work/$name.rpt" "${sdc[@]}" "${settings[@]}" \
        "$@" "scripts/$check.tcl" > "$work/$name.log" 2>&1
    status=$?
    if [ $status -eq 1 ] && grep "^FAIL  $rule " "$work/$name.log" | grep -qF " $detail"; then
        grep '^FAIL ' "$work/$name.log" | sed 's/^/[selftest]   /' | head -n 3
        passed=$((passed + 1))
    elif [ $status -eq 0 ]; then
        fail "$name: the check passed a bad input, see $work/$name.log"
    else
        fail "$name: exit $status without a failed $expect, see $work/$name.log"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
