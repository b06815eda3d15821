#!/bin/bash
# Layout reports of eqt
# Usage: layout_reports.sh [REPORT...], REPORT among clock gray reset_tree scan_chains worst_paths scan_en capture spares
set -u
cd "$(dirname "$0")/.." || exit 2

build=${BUILD_DIR:-build/eqt}
def=${CHECK_DEF:-$build/final/eqt.def}
views=$build/views
out=${REPORTS_DIR:-$build/reports}
# The functional constraints of the rating or of a speed grade
func_sdc=${FUNC_SDC:-constraints/func.sdc}
pnr_run=${PNR_RUN:?PNR_RUN names the place-and-route command}
reports=("$@")
[ ${#reports[@]} -gt 0 ] || reports=(clock gray reset_tree scan_chains worst_paths scan_en capture spares)
mkdir -p "$out/parts" "$out/logs"
failed=()

say() {
    echo "[reports $(date +%H:%M:%S)] $*"
}

# Run one session of a report, one corner at a time, writing its part of the report
session() {
    local report=$1 part=$2 script=$3 corner=$4
    shift 4
    local log=$out/logs/$report.$part.log
    rm -f "$out/parts/$report.$part.rpt"
    say "$report $part, log in $log"
    env CHECK_DEF="$def" CHECK_CORNERS="$corner" CHECK_SPEF="$corner=$views/eqt.$corner.spef" \
        CHECK_REPORT="$out/parts/$report.$part.rpt" "$@" $pnr_run "$script" > "$log" 2>&1
    local status=$?
    grep -E '^(FIGURE|FAIL|ERROR)' "$log" | sed "s/^/[reports]   /"
    if [ $status -ne 0 ] || [ ! -s "$out/parts/$report.$part.rpt" ]; then
        say "FAIL $report $part exited with $status"
        failed+=("$report.$part")
    fi
}

# Join the parts of a report in order
assemble() {
    local report=$1
    shift
    local file=$out/eqt.$report.rpt
    rm -f "$file"
    for part in "$@"; do
        [ -s "$out/parts/$report.$part.rpt" ] || { say "FAIL $report: no $part part"; return; }
    done
    for part in "$@"; do
        cat "$out/parts/$report.$part.rpt"
        echo
    done > "$file"
    say "wrote $file"
}

for file in "$def" "$func_sdc" "$views/eqt.slow.spef" "$views/eqt.typ.spef" "$views/eqt.fast.spef"; do
    [ -f "$file" ] || { say "FAIL $file is missing"; exit 2; }
done

for report in "${reports[@]}"; do
    case $report in
        clock)
            for corner in slow fast; do
                session clock func.$corner scripts/clock_report.tcl $corner CHECK_SDC="$func_sdc"
                session clock scan_shift.$corner scripts/clock_report.tcl $corner \
                    CHECK_SDC=constraints/scan_shift.sdc CHECK_CLOCKS=scan_clk
                session clock scan_capture.$corner scripts/clock_report.tcl $corner \
                    CHECK_SDC=constraints/scan_capture.sdc CHECK_CLOCKS=scan_clk
            done
            assemble clock func.slow func.fast scan_shift.slow scan_shift.fast scan_capture.slow scan_capture.fast ;;
        gray)
            for corner in slow fast; do session gray $corner scripts/gray_report.tcl $corner CHECK_SDC="$func_sdc"; done
            assemble gray slow fast ;;
        reset_tree)
            for corner in slow fast; do session reset_tree $corner scripts/reset_tree_report.tcl $corner; done
            assemble reset_tree slow fast ;;
        scan_chains)
            session scan_chains layout scripts/scan_chain_report.tcl slow
            assemble scan_chains layout ;;
        worst_paths)
            for mode in func scan_shift scan_capture; do
                sdc=constraints/$mode.sdc
                [ "$mode" = func ] && sdc=$func_sdc
                session worst_paths $mode.slow scripts/worst_paths.tcl slow CHECK_SDC="$sdc" CHECK_ANALYSIS=setup
                session worst_paths $mode.fast scripts/worst_paths.tcl fast CHECK_SDC="$sdc" CHECK_ANALYSIS=hold
            done
            assemble worst_paths func.slow func.fast scan_shift.slow scan_shift.fast scan_capture.slow scan_capture.fast ;;
        scan_en)
            for corner in slow fast; do session scan_en $corner scripts/scan_en_report.tcl $corner; done
            assemble scan_en slow fast ;;
        capture)
            for corner in slow typ fast; do session capture $corner scripts/capture_report.tcl $corner; done
            assemble capture slow typ fast ;;
        spares)
            session spares layout scripts/spare_map.tcl slow
            assemble spares layout ;;
        *)
            say "FAIL no report $report"
            failed+=("$report") ;;
    esac
done

if [ ${#failed[@]} -gt 0 ]; then
    say "FAILED: ${failed[*]}"
    exit 1
fi
say "PASSED: ${reports[*]}"
