#!/bin/bash
# Bench mutants of chosen lines, each to be caught by a bench run
set -u
cd "$(dirname "$0")/.." || exit 2

mutant_dir=${1:?usage: bench_mutants.sh MUTANT_DIR OUT_DIR}
out=${2:?usage: bench_mutants.sh MUTANT_DIR OUT_DIR}
threads=${THREADS:-4}
runs=${MUTANT_RUNS:?MUTANT_RUNS names the bench runs}
period=${MUTANT_PERIOD_NS:-6.944}

fail() {
    echo "bench-mutants: FAIL $*"
    exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v verilator > /dev/null || fail "verilator is not installed"
mutants=("$mutant_dir"/*.patch)
[ -f "${mutants[0]}" ] || fail "no mutants in $mutant_dir"

# Copy the sources, apply a mutant, and build the bench as sign-off does
build() {
    local name=$1 patch=$2
    local work=$out/$name
    rm -rf "$work"
    mkdir -p "$work"
    mkdir -p "$work/src"
    cp -r rtl tb design.json "$work/src"/
    if [ -n "$patch" ] && ! patch -p1 --batch --forward --silent --no-backup-if-mismatch -r - -d "$work/src" \
            < "$patch" > "$work/patch.log" 2>&1; then
        cat "$work/patch.log"
        fail "$patch does not apply to the sources"
    fi
    sed -e "s#^rtl/#$work/src/rtl/#" -e "s#^tb/#$work/src/tb/#" -e "s#\$PDK_ROOT#$PDK_ROOT#g" tb/eqt_tb.f > "$work/files.f"
    while read -r line; do
        case "$line" in
            +*) ;;
            *) [ -f "$line" ] || fail "$name: $line is missing" ;;
        esac
    done < "$work/files.f"
    echo "bench-mutants: building $name"
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DUNIT_DELAY= --x-initial unique --x-assign unique \
        --Mdir "$work/obj" --cc --main --exe --prefix Vbench --top-module eqt_tb -o bench \
        --output-groups "$threads" --output-split-cfuncs 1000 -f "$work/files.f" > "$work/build.log" 2>&1 \
        && make -s -C "$work/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
            >> "$work/build.log" 2>&1 \
        || { grep -m 5 '%Error' "$work/build.log"; fail "$name does not build (see $work/build.log)"; }
}

# Run one test, and print pass, fail or broken
run() {
    local work=$1 test=$2
    local log=$work/run.$test.log
    timeout 300 "$work/obj/bench" +verilator+seed+1 +test="$test" +period_ns="$period" > "$log" 2>&1
    local status=$?
    if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q '%Error' "$log"; then
        echo pass
    elif grep -qE '^BENCH FAIL|%Error: .*(Assertion failed|\$stop)' "$log"; then
        echo fail
    else
        echo broken
    fi
}

# Require the unchanged sources to pass
build clean ""
for test in $runs; do
    verdict=$(run "$out/clean" "$test")
    [ "$verdict" = pass ] || fail "the unchanged sources give $verdict in run $test (see $out/clean/run.$test.log)"
    echo "bench-mutants: clean passes run $test"
done

# Require every mutant to fail a run
killed=0
survived=0
for patch in "${mutants[@]}"; do
    name=$(basename "$patch" .patch)
    build "$name" "$patch"
    caught=""
    for test in $runs; do
        verdict=$(run "$out/$name" "$test")
        [ "$verdict" = broken ] && fail "$name: run $test ended without a verdict (see $out/$name/run.$test.log)"
        if [ "$verdict" = fail ]; then
            caught="$caught $test"
            reason=$(grep -m 1 -E '%Error|^BENCH FAIL' "$out/$name/run.$test.log" | sed 's/.*fail: //')
            echo "bench-mutants: $name fails run $test: $reason"
        fi
    done
    if [ -n "$caught" ]; then
        killed=$((killed + 1))
        echo "bench-mutants: $name killed by$caught"
    else
        survived=$((survived + 1))
        echo "bench-mutants: $name SURVIVED every run ($runs)"
    fi
    rm -rf "$out/$name/obj"
done

echo "bench-mutants: $killed killed, $survived survived"
[ "$survived" -eq 0 ] || fail "$survived mutants survived"
echo "bench-mutants: PASS"
