#!/bin/bash
# Self-test of the layout timing checks
set -u
cd "$(dirname "$0")/../.."
work=${1:-build/checks_timing/selftest}
shift || true
if [ $# -gt 0 ]; then runner=("$@"); else runner=(openroad -exit -no_splash -threads 4); fi
place_def=${PLACE_DEF:-build/eqt/place/eqt.place.def}
floorplan_def=${FLOORPLAN_DEF:-build/eqt/floorplan/eqt.floorplan.def}
cts_def=${CTS_DEF:-build/eqt/cts/eqt.cts.def}
mkdir -p "$work"
passed=0
failed=0

input_def() {
    case $1 in
        place) echo "$place_def" ;;
        floorplan) echo "$floorplan_def" ;;
        cts) echo "$cts_def" ;;
        *) echo "" ;;
    esac
}

fail() {
    echo "[selftest] FAIL $1"
    failed=$((failed + 1))
}

# Run one check and compare its outcome with the expected one
# An expected failure names a rule, optionally followed by a word of its detail (a clock or a bus)
run_check() {
    local name=$1 check=$2 def=$3 expect=$4
    shift 4
    local rule=${expect%% *} detail=""
    [ "$rule" != "$expect" ] && detail=${expect#* }
    if [ ! -f "$def" ]; then
        fail "$name: the layout $def does not exist"
        return
    fi
    echo "[selftest] $name: $check on $def, expecting ${expect}"
    env CHECK_DEF="$def" "$@" "${runner[@]}" "scripts/$check.tcl" > "$work/$name.log" 2>&1
    local status=$?
    if [ "$expect" = pass ]; then
        if [ $status -eq 0 ]; then
            grep '^FIGURE' "$work/$name.log" | sed 's/^/[selftest]   /'
            passed=$((passed + 1))
        else
            fail "$name: the check rejects a good layout (exit $status), see $work/$name.log"
        fi
    elif [ $status -eq 1 ] && grep "^FAIL  $rule " "$work/$name.log" | grep -qF " $detail"; then
        grep '^FAIL ' "$work/$name.log" | sed 's/^/[selftest]   /'
        passed=$((passed + 1))
    elif [ $status -eq 0 ]; then
        fail "$name: the check passed a bad layout, see $work/$name.log"
    else
        fail "$name: exit $status without a failed $expect, see $work/$name.log"
    fi
}

# Check the good layouts
run_check gray_control gray_report "$place_def" pass
run_check clock_control clock_report "$cts_def" pass
run_check utilization_control utilization "$floorplan_def" pass CHECK_TARGET=52 CHECK_TOLERANCE=3

# Check a placed layout, which has no clock tree yet
run_check clock_no_tree clock_report "$place_def" clock_tree

# Edit a good layout into each bad case and check it
for case in tests/cases/timing/*.tcl; do
    name=$(basename "$case" .tcl)
    check=$(sed -n 's/^# check: //p' "$case")
    input=$(sed -n 's/^# input: //p' "$case")
    expect=$(sed -n 's/^# expect: //p' "$case")
    read -r -a settings <<< "$(sed -n 's/^# env: //p' "$case")"
    def=$(input_def "$input")
    if [ -z "$check" ] || [ -z "$expect" ] || [ -z "$def" ]; then
        fail "$name: the case lacks a check, input or expect line"
        continue
    fi
    if [ ! -f "$def" ]; then
        fail "$name: the layout $def does not exist"
        continue
    fi
    echo "[selftest] $name: editing $def"
    if ! CASE_INPUT=$def CASE_OUTPUT=$work/$name.def "${runner[@]}" "$case" > "$work/$name.edit.log" 2>&1; then
        fail "$name: the edit did not run, see $work/$name.edit.log"
        continue
    fi
    run_check "$name" "$check" "$work/$name.def" "$expect" "${settings[@]}"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
