#!/bin/bash
# eqt mutant proof
set -u
set -o pipefail

step() { echo "[mutant-equiv $(date +%H:%M:%S)] $*"; }

fail() {
    echo "ERROR: $*"
    echo "FAIL mutant-equiv ${name:-}: $*"
    exit 1
}

# Read the settings as key=value words
patch=
expect=equivalent
out=
lanes=3
threads=4
budget=900
for word in "$@"; do
    case $word in
        patch=*|expect=*|out=*|lanes=*|threads=*|budget=*)
            declare "${word%%=*}=${word#*=}" ;;
        *) fail "expected key=value with key patch, expect, out, lanes, threads or budget, got $word" ;;
    esac
done
[ -n "$patch" ] || fail "no patch given"
[ -f "$patch" ] || fail "missing patch $patch"
case $expect in
    equivalent|different) ;;
    *) fail "expect must be equivalent or different, got $expect" ;;
esac
name=$(basename "$patch" .patch)
out=${out:-${BUILD_DIR:-build/eqt}/mutant_proofs/$name}
SYNTH_TOOL=${SYNTH_TOOL:-gatesyn}
EQUIV_TOOL=${EQUIV_TOOL:-eqcheck}
models=tests/cases/mutants/proof_sram
started=$SECONDS

# Check the tools, the kit views and the SRAM models of the proof
for tool in "$SYNTH_TOOL" "$EQUIV_TOOL" patch python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
)
boxes=(RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist sg13g2_slgcp_1)
for library in "${libraries[@]}"; do
    [ -f "$library" ] || fail "missing Liberty file $library"
done
for wrapper in eqt_sram_2p256x32 eqt_sram_2p256x16; do
    [ -f "$models/$wrapper.sv" ] || fail "missing SRAM model $models/$wrapper.sv"
    [ -f "rtl/$wrapper.sv" ] || fail "missing rtl/$wrapper.sv"

    # The model must keep the ports of the wrapper that it stands for
    if ! diff <(grep -E '^\s*(input|output)\b' "rtl/$wrapper.sv") \
              <(grep -E '^\s*(input|output)\b' "$models/$wrapper.sv") > /dev/null; then
        fail "the ports of $models/$wrapper.sv differ from rtl/$wrapper.sv"
    fi
done

# Make the work folder on its physical path, because the checker refuses links
mkdir -p "$out" || fail "cannot make $out"
work=$(cd -P "$out" && pwd -P) || fail "cannot enter $out"
rm -rf "$work/design" "$work/mutant" "$work/synth" "$work/in"
rm -f "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out" "$work/summary.txt"
mkdir -p "$work/in"
step "$name: working in $work, expecting the designs to be $expect"

# Copy the RTL twice, apply the mutation to one copy and put the SRAM models into both
for copy in design mutant; do
    mkdir -p "$work/$copy"
    cp -r rtl "$work/$copy/rtl" || fail "cannot copy rtl"
    cp "$models"/eqt_sram_2p256x32.sv "$models"/eqt_sram_2p256x16.sv "$work/$copy/rtl/" || fail "cannot copy the SRAM models"
done
(cd "$work/mutant" && patch -s -p1 --no-backup-if-mismatch) < "$patch" > "$work/patch.log" 2>&1 \
    || fail "the patch does not apply, see $work/patch.log"
python3 scripts/design_files.py design.json > "$work/sources.f" || fail "cannot list the sources of design.json"
sed "s#^rtl/#$work/design/rtl/#" "$work/sources.f" > "$work/design/sources.f"
sed "s#^rtl/#$work/mutant/rtl/#" "$work/sources.f" > "$work/mutant/sources.f"

# Build the reference of the mutated RTL, with macros and the clock gate cell as boxes
step "building the reference of the mutated RTL with LANES=$lanes"
reference=(--top eqt -G "LANES=$lanes" --ignore-assertions --threads "$threads"
           --findings "$work/mutant/ref.findings" --remove-port scan_out -o "$work/in/mutant.v")
for library in "${libraries[@]}"; do reference+=(--lib "$library"); done
for box in "${boxes[@]}"; do reference+=(--blackbox "$box"); done
"$SYNTH_TOOL" ref "${reference[@]}" -f "$work/mutant/sources.f" > "$work/mutant/ref.log" 2>&1 \
    || fail "the reference could not be built, see $work/mutant/ref.log"
[ -s "$work/in/mutant.v" ] && [ -f "$work/in/mutant.v.boxes" ] || fail "no reference in $work/in"
! grep -q '^stop' "$work/mutant/ref.findings" || fail "the reference stopped, see $work/mutant/ref.findings"

# Synthesize the design as the flow does, keeping the stages as hints
step "synthesizing the design"
"$SYNTH_TOOL" tools/synth.tcl lanes="$lanes" threads="$threads" sources="$work/design/sources.f" out="$work/synth" \
    > "$work/synth.log" 2>&1 || fail "synthesis failed, see $work/synth.log"
[ -s "$work/synth/eqt.synth.v" ] && [ -f "$work/synth/stages/hints.lec" ] || fail "no netlist or hints in $work/synth"
cp -r "$work/synth/stages" "$work/in/stages" || fail "cannot copy the hints"

# Copy the netlist without the scan outputs, which the reference leaves out
python3 - "$work/synth/eqt.synth.v" "$work/in/eqt.v" <<'EOF' || fail "the scan outputs could not be taken off the netlist"
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
start = re.search(r"^\s*module\s+eqt\b", text, re.MULTILINE)
if not start:
    sys.exit(f"no module eqt in {source}")
end = text.index(");", start.end())
head, header, body = text[:start.start()], text[start.start():end], text[end:]
header, listed = re.subn(r"\s*\bscan_out\b\s*,?", "", header, count=1)
body, declared = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?scan_out\s*;)", r"\1wire\2", body, count=1,
                         flags=re.MULTILINE)
if listed != 1 or declared != 1:
    sys.exit(f"scan_out is listed {listed} and declared as output {declared} times")
open(target, "w").write(head + header.rstrip(", \n") + body)
EOF

# Write the job: sequential, both designs from the chip reset, in functional mode
quoted_libraries=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/mutant.v', 'in/mutant.v.boxes']
  - ['in/eqt.v', 'in/mutant.v.boxes']
verilog_design1_top: 'eqt'
verilog_design2_top: 'eqt'
liberty_files: [${quoted_libraries%, }]
mode: reset
reset: {rst_n: 0}
reset_cycles: 4
golden_x: free
coarse_cells: true
clock: ['core_clk', 'rx_clk0', 'rx_clk1', 'rx_clk2', 'rx_clk3', 'ring_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: $threads
budget_wall_s: $budget
EOF

# Run the check, stopping it soon after its own budget
step "checking the mutated RTL against the design's netlist, budget $budget s"
(cd "$work" && timeout --kill-after=30 $((budget + 120)) "$EQUIV_TOOL" --config job.yaml 2>&1) > "$work/eqcheck.out"
tool_status=$?
seconds=$((SECONDS - started))
grep -E 'Verdict|diagnosis' "$work/eqcheck.out" | sed 's/^.*\] //' | cut -c1-400

# Summarize the report
verdict=none
if [ -f "$work/report.json" ]; then
    verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("verdict"))' "$work/report.json") \
        || fail "the report $work/report.json cannot be read"
fi
echo "FIGURE mutant_equiv_exit $tool_status"
echo "FIGURE mutant_equiv_seconds $seconds"

# Pass only on the answer that was expected: exit 0 and equivalence, or exit 1 and a difference
case $expect:$tool_status:$verdict in
    equivalent:0:EQUIVALENT) echo "PASS mutant-equiv $name: no input sequence tells the mutant from the design, in $seconds s" ;;
    different:1:NOT-EQUIVALENT) echo "PASS mutant-equiv $name: the difference was found, in $seconds s" ;;
    *:1:*) fail "the mutant differs from the design (exit 1, verdict $verdict), see $work/eqcheck.log" ;;
    *:2:*) fail "no answer within the budget (exit 2, verdict $verdict), see $work/eqcheck.log" ;;
    *:124:*|*:137:*) fail "time-out after $seconds s" ;;
    *) fail "expected $expect, the checker exited $tool_status with verdict $verdict, see $work/eqcheck.out" ;;
esac
