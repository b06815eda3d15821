#!/bin/bash
# Equivalence check self-test
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2
build=${1:-${BUILD_DIR:-build/eqt}}
good=$build/equiv/eqt.place.v
work=$build/equiv-selftest
bad=$work/eqt.bad.v
port_bit="coef_wr_data[0]"

fail() {
    echo "[equiv-selftest] FAIL $1"
    echo "0 passed, 1 failed"
    exit 1
}

# Take the netlist that the last equivalence run wrote from the layout
[ -f "$good" ] || fail "$good is missing, run the equivalence check of $build first"
[ -f "$build/synth/sources.f" ] || fail "$build/synth/sources.f is missing"
mkdir -p "$work" || fail "cannot make $work"

# Invert the port buffer of one output bit
echo "[equiv-selftest] inverting the driver of $port_bit in a copy of $good"
python3 tests/cases/equiv_bad/invert_output.py "$good" "$bad" "$port_bit" || fail "the edit did not apply"
changed=$(diff "$good" "$bad" | grep -c '^>')
[ "$changed" -eq 2 ] || fail "the edit changed $changed lines, where one instance of two lines was expected"

# Expect the check to fail on that bit alone
echo "[equiv-selftest] checking the edited netlist, which must fail"
tools/equiv.sh netlist="$bad" out="$work/check" sources="$build/synth/sources.f" hints="$build/synth/stages" \
    lanes="${LANES:-3}" threads="${THREADS:-4}" budget="${EQUIV_BUDGET:-1200}" > "$work/check.log" 2>&1
status=$?
grep '^\[equiv \|^FIGURE\|^differs\|^PASS\|^FAIL' "$work/check.log" | sed 's/^/[equiv-selftest]   /'
[ "$status" -ne 0 ] || fail "the check passed a netlist with an inverted output"
grep -qx 'FIGURE equiv_exit 1' "$work/check.log" || fail "the check failed without a difference, see $work/check.log"
grep -qxF "differs at $port_bit" "$work/check.log" || fail "no difference was reported at $port_bit"
others=$(grep '^differs at ' "$work/check.log" | grep -vxcF "differs at $port_bit")
[ "$others" -eq 0 ] || fail "$others differences were reported beside $port_bit"

echo "[equiv-selftest] PASS the check fails on an inverted $port_bit, and there alone"
echo "1 passed, 0 failed"
