#!/usr/bin/env bash
# Unit benches in Verilator
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
OUT=${OUT:-build/unit}
passed=0
failed=0

for list in tests/unit/*.f; do
    name=$(basename "$list" .f)
    work="$OUT/$name"
    mkdir -p "$work"

    # Expand the kit path and build
    sed "s#\$PDK_ROOT#${PDK_ROOT:?PDK_ROOT is not set}#g" "$list" > "$work/files.f"
    echo "unit: building $name"
    if ! verilator --binary --timing --assert -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
            --timescale 1ns/1ps --top-module "$name" -f "$work/files.f" --Mdir "$work/obj" \
            > "$work/build.log" 2>&1; then
        echo "unit: $name FAILED to build (see $work/build.log)"
        failed=$((failed + 1))
        continue
    fi

    # Run and judge by exit code and error lines
    if timeout 600 "$work/obj/V$name" > "$work/run.log" 2>&1 \
            && ! grep -qE '%Error|BENCH FAIL|[1-9][0-9]* failed' "$work/run.log"; then
        echo "unit: $name passed"
        passed=$((passed + 1))
    else
        echo "unit: $name FAILED (see $work/run.log)"
        tail -5 "$work/run.log"
        failed=$((failed + 1))
    fi
done

echo "unit: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
