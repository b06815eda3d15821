#!/bin/bash
# eqt equivalence check
set -u
set -o pipefail

step() { echo "[equiv $(date +%H:%M:%S)] $*"; }

fail() {
    echo "ERROR: $*"
    if [ -n "${tool_status:-}" ]; then echo "FIGURE equiv_exit $tool_status"; fi
    echo "FAIL equiv: $*"
    exit 1
}

# Read the settings as key=value words
top=eqt
design=design.json
sources=
lanes=3
netlist=${BUILD_DIR:-build/eqt}/place/eqt.place.odb
hints=
out=${BUILD_DIR:-build/eqt}/equiv
threads=4
budget=1200
for word in "$@"; do
    case $word in
        top=*|design=*|sources=*|lanes=*|netlist=*|hints=*|out=*|threads=*|budget=*)
            declare "${word%%=*}=${word#*=}" ;;
        *) fail "expected key=value with key top, design, sources, lanes, netlist, hints, out, threads or budget, got $word" ;;
    esac
done
SYNTH_TOOL=${SYNTH_TOOL:-gatesyn}
EQUIV_TOOL=${EQUIV_TOOL:-eqcheck}
PNR_RUN=${PNR_RUN:-${PNR_TOOL:-laypnr} -exit -no_splash -threads $threads}
scan_outputs="scan_out"
started=$SECONDS

# Check the tools and kit views
for tool in "$SYNTH_TOOL" "$EQUIV_TOOL" python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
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

# Make the work folder on its physical path, because the checker refuses links
mkdir -p "$out" || fail "cannot make $out"
work=$(cd -P "$out" && pwd -P) || fail "cannot enter $out"
rm -rf "$work/in"
rm -f "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out" "$work/summary.txt" "$work/ref.findings"
mkdir -p "$work/in"
step "working in $work"

# List the sources
if [ -z "$sources" ]; then
    [ -f "$design" ] || fail "missing $design"
    python3 scripts/design_files.py "$design" > "$work/sources.f" || fail "cannot list the sources of $design"
    sources=$work/sources.f
fi
[ -f "$sources" ] || fail "missing source list $sources"
source_count=0
while read -r line; do
    case $line in ''|+*) continue ;; esac
    [ -f "$line" ] || fail "missing source $line"
    source_count=$((source_count + 1))
done < "$sources"
[ "$source_count" -gt 0 ] || fail "$sources lists no source"

# Write the netlist from a layout database
[ -f "$netlist" ] || fail "missing netlist $netlist"
case $netlist in
    *.odb)
        step "writing the netlist of $netlist"
        database=$netlist
        netlist=$work/$(basename "$database" .odb).v
        cat > "$work/write_netlist.tcl" <<EOF
read_db $database
write_verilog $netlist
EOF
        $PNR_RUN "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
            || fail "the netlist could not be written, see $work/write_netlist.log"
        [ -s "$netlist" ] || fail "no netlist in $netlist"
        ;;
    *.v) ;;
    *) fail "the netlist must be a .v or .odb file, got $netlist" ;;
esac

# Copy the netlist without the scan outputs, which the functional reference leaves out
step "copying $netlist without $scan_outputs"
python3 - "$netlist" "$work/in/$top.v" "$top" $scan_outputs <<'EOF' || fail "the scan outputs could not be taken off $netlist"
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()
start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.MULTILINE)
if not start:
    sys.exit(f"no module {top} in {source}")
end = text.index(");", start.end())
head, header, body = text[:start.start()], text[start.start():end], text[end:]
for port in ports:
    header, listed = re.subn(r"\s*\b%s\b\s*,?" % re.escape(port), "", header, count=1)
    body, declared = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port),
                             r"\1wire\2", body, count=1, flags=re.MULTILINE)
    if listed != declared:
        sys.exit(f"port {port} is listed {listed} and declared as output {declared} times")
    print(f"{port}: {'taken off' if listed else 'not a port'}")
open(target, "w").write(head + header.rstrip(", \n") + body)
EOF

# Build the reference, with macros and the clock gate cell as boxes
step "building the reference from $source_count sources with LANES=$lanes"
reference=(--top "$top" -G "LANES=$lanes" --ignore-assertions --threads "$threads"
           --findings "$work/ref.findings" -o "$work/in/ref.v")
for library in "${libraries[@]}"; do reference+=(--lib "$library"); done
for box in "${boxes[@]}"; do reference+=(--blackbox "$box"); done
for port in $scan_outputs; do reference+=(--remove-port "$port"); done
"$SYNTH_TOOL" ref "${reference[@]}" -f "$sources" > "$work/ref.log" 2>&1 \
    || fail "the reference could not be built, see $work/ref.log"
[ -s "$work/in/ref.v" ] && [ -f "$work/in/ref.v.boxes" ] || fail "no reference in $work/in"
! grep -q '^stop' "$work/ref.findings" || fail "the reference stopped, see $work/ref.findings"
grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' "$work/ref.findings" | sed 's/^/  finding: /'

# Copy the synthesis stages as hints
hint_line=
if [ -n "$hints" ]; then
    [ -f "$hints/hints.lec" ] || fail "missing hints in $hints"
    cp -r "$hints" "$work/in/stages" || fail "cannot copy $hints"
    hint_line="hints: ['in/stages']"
    step "hints from $hints"
fi

# Write the job
quoted_libraries=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$top.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'rx_clk0', 'rx_clk1', 'rx_clk2', 'rx_clk3', 'ring_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
$hint_line
report_json: report.json
log_file: eqcheck.log
threads: $threads
budget_wall_s: $budget
EOF

# Run the check, stopping it soon after its own budget
step "checking $(basename "$netlist") against the RTL, budget $budget s"
(cd "$work" && timeout --kill-after=30 $((budget + 120)) "$EQUIV_TOOL" --config job.yaml 2>&1) | tee "$work/eqcheck.out"
tool_status=${PIPESTATUS[0]}
seconds=$((SECONDS - started))

# Summarize the report
if [ -f "$work/report.json" ]; then
    python3 - "$work/report.json" <<'EOF' | tee "$work/summary.txt"
import json
import sys

report = json.load(open(sys.argv[1]))
comparison = report.get("comparison") or {}
counted = report.get("counted") or {}
print(f"verdict {report.get('verdict')}")
print(f"FIGURE equiv_outputs {counted.get('outputs_compared', 0)}")
print(f"FIGURE equiv_compare_points {comparison.get('compare_points_compared', 0)}")
print(f"FIGURE equiv_differences {comparison.get('differences_found', 0)}")
for item in comparison.get("differences") or []:
    print(f"differs at {item.get('golden')}")
for item in report.get("assumes") or []:
    print(f"assumes {item}")
EOF
fi
echo "FIGURE equiv_seconds $seconds"

# Pass only on the checker's own exit 0 with a verdict of equivalence
case $tool_status in
    0) grep -qx 'verdict EQUIVALENT' "$work/summary.txt" 2>/dev/null \
           || fail "the checker exited 0 without a verdict of equivalence in $work/report.json" ;;
    1) fail "the netlist differs from the RTL, see $work/eqcheck.log" ;;
    2) fail "the checker gave no answer, see $work/eqcheck.log" ;;
    124|137) fail "time-out after $seconds s" ;;
    *) fail "the checker exited $tool_status, see $work/eqcheck.out" ;;
esac
echo "FIGURE equiv_exit $tool_status"
echo "PASS equiv: $(basename "$netlist") equals the RTL, in $seconds s"
