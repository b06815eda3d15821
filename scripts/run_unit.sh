#!/usr/bin/env bash
# Unit benches in Verilator, or with --simulator in the team simulator
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
simulator=0
[ "${1:-}" = "--simulator" ] && simulator=1
if [ "$simulator" -eq 1 ]; then
    OUT=${OUT:-build/unit-sim}
    sim_run=${SIM_RUN:-$(printf 'print-sim-run:\n\t@echo $(SIM_RUN)\n' | make -s --no-print-directory -f tools/tools.mk -f - print-sim-run 2>/dev/null)}
    [ -n "$sim_run" ] || { echo "unit: no simulator command in SIM_RUN or tools/tools.mk"; exit 1; }
else
    OUT=${OUT:-build/unit}
fi
passed=0
failed=0

for list in tests/unit/*.f; do
    name=$(basename "$list" .f)
    work="$OUT/$name"
    mkdir -p "$work"

    # Expand the kit path
    sed "s#\$PDK_ROOT#${PDK_ROOT:?PDK_ROOT is not set}#g" "$list" > "$work/files.f"

    # Build in Verilator, or compile and run at once in the simulator
    if [ "$simulator" -eq 1 ]; then
        echo "unit: simulating $name"
        timeout 600 $sim_run --list "$work/files.f" --top "$name" --seed 1 --threads "$THREADS" \
            > "$work/run.log" 2>&1
        status=$?
    else
        echo "unit: building $name"
        if ! verilator --binary --timing --assert -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
                --timescale 1ns/1ps --top-module "$name" -f "$work/files.f" --Mdir "$work/obj" \
                > "$work/build.log" 2>&1; then
            echo "unit: $name FAILED to build (see $work/build.log)"
            failed=$((failed + 1))
            continue
        fi
        timeout 600 "$work/obj/V$name" > "$work/run.log" 2>&1
        status=$?
    fi

    # Judge by exit code, error lines and the bench's own count
    if [ "$status" -eq 0 ] \
            && ! grep -qE '%Error|^sim: assertion|BENCH FAIL|[1-9][0-9]* failed' "$work/run.log" \
            && grep -qE '(^|: )[1-9][0-9]* passed, 0 failed$' "$work/run.log"; then
        echo "unit: $name passed"
        passed=$((passed + 1))
    else
        echo "unit: $name FAILED (exit $status, see $work/run.log)"
        tail -5 "$work/run.log"
        failed=$((failed + 1))
    fi
done

echo "unit: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
