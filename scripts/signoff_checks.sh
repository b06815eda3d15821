#!/bin/bash
# Sign-off of eqt or of an ECO build, then the project's own layout checks
set -u
cd "$(dirname "$0")/.." || exit 2

config=${SIGNOFF_CONFIG:-signoff/eqt.toml}
name=$(basename "$config" .toml)
build=${BUILD_DIR:-build/eqt}
final=$build/final
views=$build/views
threads=${THREADS:-4}
# Sign-off runs its checks side by side; its results do not depend on how many
jobs=${SIGNOFF_JOBS:-$threads}
pnr_run=${PNR_RUN:?PNR_RUN names the place-and-route command}
failed=()

say() {
    echo "[signoff $(date +%H:%M:%S)] $*"
}

# Run one check with its log, and note it if it fails or cannot run
run_check() {
    local name=$1
    local script=$2
    shift 2
    if [ ! -f "$script" ]; then
        say "FAIL $name: $script is missing"
        failed+=("$name")
        return
    fi
    say "running $name, log in $out/$name.log"
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    grep -E 'FIGURE|PASS|FAIL|ERROR' "$out/$name.log" | sed "s/^/[signoff]   /" | tail -n 40
    if [ "$status" -ne 0 ]; then
        say "FAIL $name exited with $status"
        failed+=("$name")
    else
        say "$name passed"
    fi
}

# Check the inputs, which must be the ones that the configuration names
# Each configuration has its functional constraints and power budget, and the grade keeps its checks apart
func_sdc=constraints/func.sdc
power_budget=90.0
checks=checks
case $name in
    eqt|eqt_compact) expected=build/$name ;;
    eqt_keep|eqt_compact_keep) expected=build/eco/${name%_keep} ;;
    eqt_160|eqt_compact_160)
        expected=build/${name%_160}
        func_sdc=constraints/func_160.sdc
        power_budget=100.0
        checks=checks_160 ;;
    *) say "FAIL no build is known for $config"; exit 1 ;;
esac
[ "$build" = "$expected" ] || { say "FAIL $config reads $expected, not $build"; exit 1; }
out=${SIGNOFF_CHECKS_DIR:-$build/$checks}
mkdir -p "$out"
for file in "$final/eqt.def" "$final/eqt.gds" "$final/eqt.v" "$views/eqt.slow.spef" "$views/eqt.fast.spef"; do
    [ -f "$file" ] || { say "FAIL $file is missing"; exit 1; }
done

# Run the whole sign-off; SIGNOFF_ARGS may add --record or --release
say "signoff run $config -j $jobs ${SIGNOFF_ARGS:-}"
signoff run "$config" -j "$jobs" ${SIGNOFF_ARGS:-} > "$out/signoff.log" 2>&1
status=$?
tail -n 5 "$out/signoff.log" | sed "s/^/[signoff]   /"
if [ "$status" -ne 0 ]; then
    say "FAIL signoff exited with $status"
    failed+=(signoff)
fi

# Run the project's layout checks on the final layout
# Each report times one corner a session and writes its file into the reports folder
reports=(env BUILD_DIR="$build" REPORTS_DIR="$out/reports" PNR_RUN="$pnr_run" FUNC_SDC="$func_sdc" scripts/layout_reports.sh)
run_check gray scripts/gray_report.tcl "${reports[@]}" gray
run_check clock scripts/clock_report.tcl "${reports[@]}" clock
run_check reset_tree scripts/reset_tree_report.tcl "${reports[@]}" reset_tree
run_check scan_chains scripts/scan_chain_report.tcl "${reports[@]}" scan_chains
run_check worst_paths scripts/worst_paths.tcl "${reports[@]}" worst_paths
run_check scan_en scripts/scan_en_report.tcl "${reports[@]}" scan_en
run_check capture scripts/capture_report.tcl "${reports[@]}" capture
run_check utilization scripts/utilization.tcl env CHECK_DEF="$final/eqt.def" $pnr_run scripts/utilization.tcl
run_check scan_shift scripts/scan_shift_check.py python3 scripts/scan_shift_check.py "$final/eqt.v" --work "$out/scan_shift"
run_check reset_x scripts/check_reset_x.sh env RESET_X_DIR="$out/reset_x" RESET_X_TB=tests/reset_x/eqt_reset_x_tb.sv \
    scripts/check_reset_x.sh --netlist "$final/eqt.v"
run_check spares scripts/spare_map.tcl "${reports[@]}" spares

# Count the power again at full enable duty, against the budget
run_check power_breakdown scripts/power_breakdown.py make --no-print-directory power-breakdown POWER_RUN="build/signoff/$name" \
    POWER_BUDGET_MW="$power_budget"

# An ECO build keeps its changed paths within the repair margins and keeps the base layers
if [[ $name == *_keep ]]; then
    run_check eco_paths "$build/eco_metal/eqt.eco_metal.slack.rpt" \
        bash -c "cat '$build/eco_metal/eqt.eco_metal.slack.rpt' | grep -E '^(PASS|FAIL)'; ! grep -q '^FAIL' '$build/eco_metal/eqt.eco_metal.slack.rpt' && grep -q '^PASS' '$build/eco_metal/eqt.eco_metal.slack.rpt'"
    run_check masks "$build/reports/eqt.masks.rpt" \
        bash -c "grep -E '^(masks changed|PASS|FAIL)' '$build/reports/eqt.masks.rpt'; grep -q '^PASS  base_layers' '$build/reports/eqt.masks.rpt'"
fi

if [ ${#failed[@]} -gt 0 ]; then
    say "FAILED: ${failed[*]}"
    exit 1
fi
say "PASSED: sign-off and every layout check"
