#!/bin/bash
# Scan shift check self-test
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
work=${SCAN_SELFTEST_DIR:-build/scan/selftest}
bad=tests/cases/scan_bad/eqt.v
mkdir -p "$work"

fail() {
    echo "[scan-selftest] FAIL $1"
    exit 1
}

[ -f "$bad" ] || fail "$bad is missing"

# Derive a clean control from the bad netlist, and from it one fault for each chain rule
sed 's/\.RESET_B(pair0_rx_rst_n)/.RESET_B(rst_n)/' "$bad" > "$work/control.v"
sed 's/\.SCD(chain7_q0)/.SCD(func_low)/' "$work/control.v" > "$work/broken.v"
sed '/u_sequencer\.slot_q\[1\]/,/SCE/ s/\.CLK(core_clk)/.CLK(ring_clk)/' "$work/control.v" > "$work/mixed.v"
sed 's/assign scan_out\[0\] = chain0_q2;/assign scan_out[0] = chain0_q1;/' "$work/control.v" > "$work/first_stage.v"
! cmp -s "$bad" "$work/control.v" || fail "the pair reset of $bad was not found"
for variant in broken mixed first_stage; do
    ! cmp -s "$work/control.v" "$work/$variant.v" || fail "the $variant edit found nothing to change"
done

run_case() {
    echo "[scan-selftest] $1: $2"
    python3 scripts/scan_shift_check.py "$2" --work "$work/$1" > "$work/$1.log" 2>&1
    status=$?
    sed 's/^/[scan-selftest]   /' "$work/$1.log" | grep 'FIGURE\|ERROR\|FAIL\|PASS\|mismatches [1-9]'
}

figure() {
    sed -n "s/^FIGURE $2 \([0-9][0-9]*\)$/\1/p" "$work/$1.log"
}

# Expect the control to pass
run_case control "$work/control.v"
[ "$status" -eq 0 ] || fail "the control netlist did not pass, see $work/control.log"
[ "$(figure control scan_shift_errors)" = 0 ] || fail "the control netlist has shift errors"

# Expect the restart hold, live in test mode, to clear chain 0 during shift
run_case restart "$bad"
[ "$status" -ne 0 ] || fail "the check passed $bad"
[ "$(figure restart scan_chains)" = 16 ] || fail "the chains of $bad did not all trace"
errors=$(figure restart scan_shift_errors)
[ -n "$errors" ] && [ "$errors" -gt 0 ] || fail "no shift error was counted for $bad"
grep -q '^scan: chain 0 length 3 inverted 0 mismatches [1-9]' "$work/restart/scan_shift.log" \
    || fail "chain 0 of $bad shifted cleanly"
! grep -q '^scan: chain \([1-9]\|1[0-5]\) .* mismatches [1-9]' "$work/restart/scan_shift.log" \
    || fail "a chain other than chain 0 failed in $bad"

# Break chain 7 with a scan input tied low
run_case broken "$work/broken.v"
[ "$status" -ne 0 ] || fail "the check passed a broken chain"
[ "$(figure broken scan_chains)" = 15 ] || fail "the broken chain was counted"
grep -q 'ERROR chain 7 is broken' "$work/broken.log" || fail "chain 7 was not reported broken"

# Move a core chain flop to ring_clk
run_case mixed "$work/mixed.v"
[ "$status" -ne 0 ] || fail "the check passed a chain with two clocks"
grep -q 'ERROR chain 7 mixes clocks core_clk, ring_clk' "$work/mixed.log" || fail "the two clocks of chain 7 were not reported"

# End chain 0 on a synchronizer's first stage
run_case first_stage "$work/first_stage.v"
[ "$status" -ne 0 ] || fail "the check passed a chain that ends on a first stage"
grep -q 'ERROR chain 0 ends on synchronizer first stage' "$work/first_stage.log" \
    || fail "the first stage at the end of chain 0 was not reported"

echo "[scan-selftest] PASS the check fails on a live restart, a broken chain, two clocks and a first stage at the end"
