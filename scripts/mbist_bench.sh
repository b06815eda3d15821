#!/usr/bin/env bash
# Memory self-test runs of the testbench in the simulator
#   scripts/mbist_bench.sh bench|faults OUT_DIR
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:?usage: mbist_bench.sh bench|faults OUT_DIR}
out=${2:?usage: mbist_bench.sh bench|faults OUT_DIR}
threads=${THREADS:-4}
sim_run=${SIM_RUN:-$(printf 'print-sim-run:\n\t@echo $(SIM_RUN)\n' | make -s --no-print-directory -f tools/tools.mk -f - print-sim-run 2>/dev/null)}
seconds=${MBIST_SECONDS:-600}

fail() {
    echo "mbist: FAIL $*"
    exit 1
}

[ -n "$sim_run" ] || fail "no simulator command in SIM_RUN or tools/tools.mk"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
mkdir -p "$out" || fail "cannot make $out"

# The bench's list with the kit's models, and with the fault shim in their place
kit_list=$out/kit.f
shim_list=$out/shim.f
sed "s#\$PDK_ROOT#$PDK_ROOT#g" tb/eqt_tb.f > "$kit_list"
grep -q 'RM_IHPSG13_2P_256x32_c2_bm_bist.v$' "$kit_list" || fail "tb/eqt_tb.f names no 256x32 macro model"
sed -e '/RM_IHPSG13_2P_256x32_c2_bm_bist.v$/d' \
    -e 's#^.*RM_IHPSG13_2P_256x16_c2_bm_bist.v$#tb/mbist/eqt_sram_shim.sv#' "$kit_list" > "$shim_list"
grep -q '^tb/mbist/eqt_sram_shim.sv$' "$shim_list" || fail "no shim in $shim_list"
sed "s#\$PDK_ROOT#$PDK_ROOT#g" tb/mbist/eqt_sram_shim_tb.f > "$out/shim_tb.f"

# Runs as NAME TOP LIST PLUSARGS...
runs=()
fault_run() {
    local kind=$1 macro=$2 address=$3 bit=$4 period=${5:-6.944}
    runs+=("fault_${kind}_m${macro}_a${address} eqt_tb $shim_list +test=mbist_fault +period_ns=$period +mbist_fault=$kind +mbist_macro=$macro +mbist_address=$address +mbist_bit=$bit")
}

case "$mode" in
    bench)
        runs+=("shim_none eqt_sram_shim_tb $out/shim_tb.f")
        runs+=("shim_stuck0 eqt_sram_shim_tb $out/shim_tb.f +mbist_fault=stuck0 +mbist_macro=2 +mbist_address=0 +mbist_bit=5")
        runs+=("shim_stuck1 eqt_sram_shim_tb $out/shim_tb.f +mbist_fault=stuck1 +mbist_macro=8 +mbist_address=255 +mbist_bit=15")
        runs+=("shim_alias eqt_sram_shim_tb $out/shim_tb.f +mbist_fault=alias +mbist_macro=2 +mbist_address=128")
        runs+=("shim_coupling eqt_sram_shim_tb $out/shim_tb.f +mbist_fault=coupling +mbist_macro=8 +mbist_address=128 +mbist_bit=14")
        for period in 6.944 6.25; do
            runs+=("mbist_$period eqt_tb $kit_list +test=mbist +period_ns=$period")
            runs+=("after_$period eqt_tb $shim_list +test=mbist_after +period_ns=$period")
            runs+=("slots_$period eqt_tb $shim_list +test=mbist_slots +period_ns=$period")
        done

        # The sign-off bench's self-test run of each grade, with its period added last as sign-off does
        for grade in design.json:6.944 design_160.json:6.25; do
            config=${grade%:*}
            period=${grade#*:}
            plusargs=$(python3 -c 'import json, sys
print(next(p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if p.split()[0] == "+test=mbist"))' "$config") \
                || fail "no +test=mbist run in $config"
            runs+=("signoff_mbist_$period eqt_tb $shim_list $plusargs +period_ns=$period")
        done
        runs+=("refused_6.944 eqt_tb $shim_list +test=mbist_refused +period_ns=6.944")
        runs+=("resets_6.944 eqt_tb $shim_list +test=mbist_resets +period_ns=6.944")
        fault_run stuck0 0 0 0
        fault_run stuck1 5 128 17 6.25
        fault_run alias 8 255 0
        fault_run coupling 3 128 9
        ;;
    faults)
        # Every kind in every macro, at the first, a middle and the last address
        for kind in stuck0 stuck1 alias coupling; do
            for macro in 0 1 2 3 4 5 6 7 8; do
                width=32
                [ "$macro" -eq 8 ] && width=16
                top=$((width - 1))
                [ "$kind" = coupling ] && top=$((width - 2))
                fault_run "$kind" "$macro" 0 0
                fault_run "$kind" "$macro" 128 $(((5 * macro + 3) % top))
                fault_run "$kind" "$macro" 255 "$top"
            done
        done
        ;;
    *)
        fail "no mode $mode"
        ;;
esac

# Run one entry and judge its log
run_one() {
    local name=$1 top=$2 list=$3
    shift 3
    local log=$out/$name.log
    local start=$SECONDS
    timeout "$seconds" $sim_run --list "$list" --top "$top" --seed 1 --threads 1 "$@" > "$log" 2>&1
    local status=$?
    local verdict=passed
    if [ "$status" -eq 124 ]; then verdict="FAILED (over $seconds s)"
    elif grep -q '^sim: assertion' "$log"; then verdict="FAILED ($(grep -m1 '^sim: assertion' "$log"))"
    elif grep -qE '^(ERROR|%Error)|BENCH FAIL' "$log"; then verdict="FAILED ($(grep -m1 -E '^(ERROR|%Error)|BENCH FAIL' "$log" | cut -c1-160))"
    elif [ "$status" -ne 0 ]; then verdict="FAILED (exit $status)"
    elif [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then verdict="FAILED (no BENCH PASS at the end)"
    fi
    echo "$verdict" > "$out/$name.verdict"
    echo "mbist: $name $verdict in $((SECONDS - start)) s"
}

echo "mbist: ${#runs[@]} runs of the $mode set on $threads cores, logs in $out"
rm -f "$out"/*.verdict
active=0
for entry in "${runs[@]}"; do
    # shellcheck disable=SC2086
    run_one $entry &
    active=$((active + 1))
    if [ "$active" -ge "$threads" ]; then
        wait -n
        active=$((active - 1))
    fi
done
wait

# Count the verdicts, a missing one as a failure
passed=0
failed=0
for entry in "${runs[@]}"; do
    name=${entry%% *}
    if [ "$(cat "$out/$name.verdict" 2>/dev/null)" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
for period in 6.944 6.25; do
    [ -f "$out/mbist_$period.log" ] && grep -h '^FIGURE' "$out/mbist_$period.log" | sed "s/^/mbist: at $period ns: /"
done
[ "$mode" = faults ] && echo "FIGURE mbist_faults_caught $passed of ${#runs[@]}"
echo "mbist: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "${#runs[@]}" ]
