#!/bin/bash
# Bench run self-test on an SRAM collision
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
work=${SIM_SELFTEST_DIR:-build/sim/selftest}
list=tests/cases/sram_collision/files.f
mkdir -p "$work"

fail() {
    echo "[sim-selftest] FAIL $1"
    exit 1
}

[ -f "$list" ] || fail "$list is missing"

run_case() {
    echo "[sim-selftest] $1: run $2 of $list"
    make --no-print-directory sim-check SIM_CHECK_LIST="$list" SIM_CHECK_TEST="$2" \
        SIM_CHECK_DIR="$work/$1" > "$work/$1.log" 2>&1
    status=$?
    grep '^sim-check' "$work/$1.log" | sed 's/^/[sim-selftest]   /'
}

# Expect the control, with a read and a write to other words in one cycle, to pass
run_case control settings
[ "$status" -eq 0 ] || fail "the control run did not pass, see $work/control.log"

# Expect the collision to fail on the same_address assertion of each wrapper, once, and on nothing else
run_case collide collide
[ "$status" -ne 0 ] || fail "the run passed a read and a write of one address in one cycle"
grep -q '^sim-check: FAIL an assertion failed$' "$work/collide.log" || fail "the run failed, but not on an assertion"
grep -q '^BENCH PASS$' "$work/collide/sim.log" || fail "the bench itself did not pass, see $work/collide/sim.log"
for wrapper in u_wide u_narrow; do
    count=$(grep -c "^sim: assertion eqt_tb\.$wrapper\.same_address failed at " "$work/collide/sim.log")
    [ "$count" -eq 1 ] || fail "the same_address assertion of $wrapper failed $count times, not once"
done
others=$(grep '^sim: assertion' "$work/collide/sim.log" | grep -vc '\.same_address failed at ')
[ "$others" -eq 0 ] || fail "$others other assertions failed"
echo "[sim-selftest] PASS the collision failed on same_address in both wrappers"
