#!/usr/bin/env bash
# Continuous integration steps of eqt
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
BUILD_DIR=${BUILD_DIR:-build/eqt}
COMPACT_DIR=${COMPACT_DIR:-build/eqt_compact}
passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: ${name} started"
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: ${name} passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: ${name} FAILED in $((SECONDS - start)) s"
    fi
}

# Sign off the sources, the bench, its coverage and its mutants
step signoff-function signoff run signoff/eqt.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-function -j "$THREADS"

# The design and bench at the 160 MHz grade
step signoff-function-160 signoff run signoff/eqt_160.toml --only design,bench \
    --out build/signoff/ci-function-160 -j "$THREADS"

# The grade's design file follows design.json
step grade-design make --no-print-directory check-grade-design

# Mutants of the START check and the ID
step start-mutants make --no-print-directory start-mutants THREADS="$THREADS"

# Mutants of the tap processor's write register stage
step write-stage-mutants make --no-print-directory write-stage-mutants THREADS="$THREADS"

# Unit benches and the model's self-test, in Verilator and in the simulator
step unit make --no-print-directory unit THREADS="$THREADS"
step unit-sim make --no-print-directory unit-sim THREADS="$THREADS"

# Proofs that the surviving mutants change no output
step mutant-proofs make --no-print-directory mutant-proofs BUILD_DIR="$BUILD_DIR"
step mutant-units make --no-print-directory mutant-units THREADS="$THREADS" BUILD_DIR="$BUILD_DIR"

# One bench run in the simulator, with the RTL's assertions
step sim-check make --no-print-directory sim-check

# The memory self-test: fault-free at both grades, its cases and one fault of each kind, and its bad cases
step mbist-bench make --no-print-directory mbist-bench THREADS="$THREADS"
step mbist-selftest make --no-print-directory mbist-selftest THREADS="$THREADS"

# Flow through global placement, with its checks
step flow make --no-print-directory ci-flow THREADS="$THREADS" BUILD_DIR="$BUILD_DIR"
step equivalence make --no-print-directory equiv THREADS="$THREADS" BUILD_DIR="$BUILD_DIR"
step early signoff run signoff/eqt.toml --early "$BUILD_DIR/place/eqt.place.def" \
    --out build/signoff/ci-early -j "$THREADS"
step early-160 signoff run signoff/eqt_160.toml --early "$BUILD_DIR/place/eqt.place.def" \
    --out build/signoff/ci-early-160 -j "$THREADS"
step spares make --no-print-directory check-spares THREADS="$THREADS" BUILD_DIR="$BUILD_DIR"
step scan-shift make --no-print-directory check-scan BUILD_DIR="$BUILD_DIR"
step reset-x make --no-print-directory check-reset-x

# The compact outline through placement, with the floorplan and scan target check and the constraint check at both grades
step flow-compact make --no-print-directory check-floorplan OUTLINE=compact THREADS="$THREADS" BUILD_DIR="$COMPACT_DIR"
step early-compact signoff run signoff/eqt_compact.toml --early "$COMPACT_DIR/place/eqt.place.def" \
    --out build/signoff/ci-early-compact -j "$THREADS"
step early-compact-160 signoff run signoff/eqt_compact_160.toml --early "$COMPACT_DIR/place/eqt.place.def" \
    --out build/signoff/ci-early-compact-160 -j "$THREADS"

# Each own check fails on its bad input
step floorplan-selftest make --no-print-directory check-floorplan-selftest BUILD_DIR="$BUILD_DIR"
step density-selftest make --no-print-directory density-selftest BUILD_DIR="$BUILD_DIR"
step scan-selftest tests/cases/run_scan_selftest.sh
step reset-x-selftest make --no-print-directory check-reset-x-selftest
step sim-check-selftest make --no-print-directory sim-check-selftest
step power-breakdown-selftest make --no-print-directory power-breakdown-selftest
step readback-selftest make --no-print-directory check-readback-selftest
step signoff-peak-selftest make --no-print-directory signoff-peak-selftest

echo
for name in "${failures[@]}"; do
    echo "ci: failed step ${name}"
done
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
