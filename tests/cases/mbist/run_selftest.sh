#!/usr/bin/env bash
# Bad cases of the memory self-test runs, each of which must fail
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=${MBIST_DIR:-build/mbist}/selftest
sim_run=${SIM_RUN:?SIM_RUN names the simulator command}
[ -n "${PDK_ROOT:-}" ] || { echo "mbist-selftest: FAIL PDK_ROOT is not set"; exit 1; }
rm -rf "$out"
mkdir -p "$out/src"
failed=0

# Run a bad case, which must end without BENCH PASS and with the error that it names
bad_case() {
    local name=$1 list=$2 top=$3 error=$4
    shift 4
    local log=$out/$name.log
    timeout 600 $sim_run --list "$list" --top "$top" --seed 1 --threads 1 "$@" > "$log" 2>&1
    local status=$?
    if [ "$status" -eq 124 ]; then
        echo "mbist-selftest: FAIL $name did not end within 600 s"
        failed=$((failed + 1))
    elif [ "$status" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -qE '^(ERROR|%Error)' "$log"; then
        echo "mbist-selftest: FAIL $name passed"
        failed=$((failed + 1))
    elif ! grep -q -- "$error" "$log"; then
        echo "mbist-selftest: FAIL $name failed without '$error' (see $log)"
        failed=$((failed + 1))
    else
        echo "mbist-selftest: $name failed, as it must: $(grep -m1 -- "$error" "$log" | cut -c1-150)"
    fi
}

# Lists with the kit's models, with the shim, and with the shim and a copy of the RTL
sed "s#\$PDK_ROOT#$PDK_ROOT#g" tb/eqt_tb.f > "$out/kit.f"
sed -e '/RM_IHPSG13_2P_256x32_c2_bm_bist.v$/d' \
    -e 's#^.*RM_IHPSG13_2P_256x16_c2_bm_bist.v$#tb/mbist/eqt_sram_shim.sv#' "$out/kit.f" > "$out/shim.f"
cp -r rtl "$out/src/"
sed "s#^rtl/#$out/src/rtl/#" "$out/shim.f" > "$out/mutant.f"
sed "s#\$PDK_ROOT#$PDK_ROOT#g" tb/mbist/eqt_sram_shim_tb.f > "$out/shim_tb.f"

# The comparison never raises its fail pulse
sed -i 's/fail <= |part_fail;/fail <= 1'"'"'b0;/' "$out/src/rtl/eqt_mbist_compare.sv"
if grep -q "fail <= 1'b0;" "$out/src/rtl/eqt_mbist_compare.sv" && ! grep -q 'fail <= |part_fail;' "$out/src/rtl/eqt_mbist_compare.sv"; then
    bad_case compare_off "$out/mutant.f" eqt_tb "MBIST_STATUS after" +test=mbist_fault +period_ns=6.944 \
        +mbist_fault=stuck1 +mbist_macro=4 +mbist_address=128 +mbist_bit=9
else
    echo "mbist-selftest: FAIL the fail pulse of eqt_mbist_compare.sv was not found to cut"
    failed=$((failed + 1))
fi

# A fault that the bench expects but the kit's model does not have
bad_case fault_missing "$out/kit.f" eqt_tb "MBIST_RECORD of macro 6" +test=mbist_fault +period_ns=6.944 \
    +mbist_fault=coupling +mbist_macro=6 +mbist_address=0 +mbist_bit=3

# The sign-off run's faulty test on the kit's model, which has no fault
signoff_plusargs=$(python3 -c 'import json
print(next(p for p in json.load(open("design.json"))["bench"]["plusargs"] if p.split()[0] == "+test=mbist"))')
# shellcheck disable=SC2086
bad_case signoff_fault_missing "$out/kit.f" eqt_tb "MBIST_STATUS after the faulty test" $signoff_plusargs +period_ns=6.944

# The take keeps the fail flags of the test before
mkdir -p "$out/kept"
cp -r rtl "$out/kept/"
sed "s#^rtl/#$out/kept/rtl/#" "$out/shim.f" > "$out/kept.f"
sed -i 's/failed_q <= !start;/failed_q <= !start || failed_q;/' "$out/kept/rtl/eqt_mbist.sv"
if grep -q 'failed_q <= !start || failed_q;' "$out/kept/rtl/eqt_mbist.sv"; then
    # shellcheck disable=SC2086
    bad_case flags_kept "$out/kept.f" eqt_tb "MBIST_STATUS after ABORT before the fault shows" $signoff_plusargs \
        +period_ns=6.944
else
    echo "mbist-selftest: FAIL the flag clear of eqt_mbist.sv was not found to cut"
    failed=$((failed + 1))
fi

# BIST_EN one cycle late at the shim's pins
bad_case late_enable "$out/shim_tb.f" eqt_sram_shim_tb "sram_shim: macro 2" +late_enable

[ "$failed" -eq 0 ] && echo "mbist-selftest: every bad case failed"
[ "$failed" -eq 0 ]
