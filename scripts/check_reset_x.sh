#!/bin/bash
# Four-state reset check of eqt
set -u
here=$PWD
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
work=${RESET_X_DIR:-build/checks/reset_x}
mkdir -p "$work"

fail() {
    echo "[reset_x] FAIL $1"
    exit 1
}

absolute() {
    case $1 in
        /*) echo "$1" ;;
        *) echo "$here/$1" ;;
    esac
}

# Take the simulator from SIM_RUN, else from the make include
sim_run=${SIM_RUN:-$(printf 'print-sim-run:\n\t@echo $(SIM_RUN)\n' | make -s --no-print-directory -f tools/tools.mk -f - print-sim-run 2>/dev/null)}
[ -n "$sim_run" ] || fail "no simulator command in SIM_RUN or tools/tools.mk"

# Check the kit models that every list needs
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=("$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
             "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for model in "${sram_models[@]}"; do
    [ -f "$model" ] || fail "kit SRAM model $model is missing"
done

# Build the file list: the RTL of design.json, a netlist, or a list of its own
if [ $# -eq 0 ]; then
    design=${DESIGN_JSON:-design.json}
    [ -f "$design" ] || fail "$design is missing"
    design_files=$(python3 scripts/design_files.py "$design") || fail "cannot read the file list of $design"
    list=$work/rtl.f
    echo "[reset_x] RTL from $design"
    printf '%s\n' "+define+FUNCTIONAL" "$design_files" "${sram_models[@]}" tb/cells/sg13g2_slgcp_1.v > "$list"
elif [ "$1" = "--netlist" ]; then
    [ $# -eq 2 ] || fail "--netlist takes one netlist"
    cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    netlist=$(absolute "$2")
    [ -f "$netlist" ] || fail "netlist $netlist is missing"
    [ -f "$cells/sg13g2_stdcell.v" ] || fail "kit cell models are missing in $cells"
    list=$work/netlist.f
    echo "[reset_x] netlist $netlist with the kit cell models"
    netlist_option=--netlist
    printf '%s\n' "+define+FUNCTIONAL" "$netlist" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "${sram_models[@]}" > "$list"
else
    # Paths inside a list are taken from the top of the repository
    list=$(absolute "$1")
    [ -f "$list" ] || fail "file list $list is missing"
    echo "[reset_x] files from $list"
fi

# Run the testbench, the ECO's copy where RESET_X_TB names one
bench=${RESET_X_TB:-tests/reset_x/eqt_reset_x_tb.sv}
[ -f "$bench" ] || fail "testbench $bench is missing"
log=$work/reset_x.log
echo "[reset_x] simulating, log in $log"
timeout 1800 $sim_run ${netlist_option:-} --list "$list" --top eqt_reset_x_tb "$bench" > "$log" 2>&1
status=$?
grep '^reset_x: ' "$log" | sed 's/^/[reset_x]   /'
[ "$status" -ne 124 ] || fail "the simulation timed out"

# Judge the result
figure=$(sed -n 's/^FIGURE reset_x_unknown_outputs \([0-9][0-9]*\)$/\1/p' "$log")
if [ -z "$figure" ]; then
    tail -n 20 "$log" | sed 's/^/[reset_x]   /'
    fail "no FIGURE line, the simulator exited with $status, see $log"
fi
echo "FIGURE reset_x_unknown_outputs $figure"
[ "$figure" -eq 0 ] || fail "$figure output bits were X or Z after the reset"
grep -q '^1 passed, 0 failed$' "$log" || fail "the testbench did not pass, see $log"
[ "$status" -eq 0 ] || fail "the simulator exited with $status, see $log"
echo "[reset_x] PASS no unknown control output after the reset"
