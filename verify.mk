# eqt verification targets, included by the Makefile

.PHONY: doc-image unit sim bench-verilator check-reset-x check-reset-x-selftest check-scan check-scan-selftest \
        equiv equiv-final equiv-selftest early signoff-function ci reports-selftest unit-sim sim-check sim-check-selftest \
        mutant-proofs mutant-units power-breakdown power-breakdown-selftest signoff-peak signoff-peak-160 signoff-peak-selftest \
        signoff-mbist signoff-mbist-160 check-spares \
        start-mutants write-stage-mutants hold-report hold-report-selftest check-grade-design \
        mbist-bench mbist-faults mbist-selftest

TEST ?= workload
SEED ?= 1

# Unit benches and the model's self-test in Verilator
unit:
	@THREADS=$(THREADS) scripts/run_unit.sh

# One run of the top-level bench in the team simulator
sim:
	@mkdir -p build/sim
	@sed "s#\$$PDK_ROOT#$(PDK_ROOT)#g" tb/eqt_tb.f > build/sim/files.f
	@$(call sim_command,build/sim/files.f,eqt_tb,$(SEED),+test=$(TEST) +period_ns=6.944)

# The unit benches in the team simulator
unit-sim:
	@THREADS=$(THREADS) SIM_RUN='$(SIM_RUN)' scripts/run_unit.sh --simulator

# One short run of the top-level bench with the RTL's assertions, and its bad case
# The run fails on a failed assertion, on a missing BENCH PASS line (the watchdog
# ends the run with exit 0) and on a list that lacks a source of design.json.
SIM_CHECK_TEST ?= settings
SIM_CHECK_LIST ?= tb/eqt_tb.f
SIM_CHECK_DIR ?= build/sim/check
SIM_CHECK_SECONDS ?= 180
SIM_THREADS ?= 2

sim-check:
	@mkdir -p $(SIM_CHECK_DIR)
	@sed "s#\$$PDK_ROOT#$(PDK_ROOT)#g" $(SIM_CHECK_LIST) > $(SIM_CHECK_DIR)/files.f
	@sources=$$(python3 scripts/design_files.py design.json) || { echo "sim-check: FAIL cannot read design.json"; exit 1; }; \
	missing=$$(grep -vxF -f $(SIM_CHECK_DIR)/files.f <<< "$$sources"); \
	if [ -n "$$missing" ]; then echo "sim-check: FAIL $(SIM_CHECK_LIST) lacks" $$missing; exit 1; fi
	@echo "sim-check: run $(SIM_CHECK_TEST) of eqt_tb from $(SIM_CHECK_LIST), log in $(SIM_CHECK_DIR)/sim.log"
	@timeout $(SIM_CHECK_SECONDS) $(call sim_command,$(SIM_CHECK_DIR)/files.f,eqt_tb,$(SEED),\
	    --threads $(SIM_THREADS) +test=$(SIM_CHECK_TEST) +period_ns=6.944) > $(SIM_CHECK_DIR)/sim.log 2>&1; \
	status=$$?; \
	grep -E '^(sim: assertion|BENCH)' $(SIM_CHECK_DIR)/sim.log | sed 's/^/sim-check:   /'; \
	if [ $$status -eq 124 ]; then echo "sim-check: FAIL the run took over $(SIM_CHECK_SECONDS) s"; exit 1; fi; \
	if grep -q '^sim: assertion' $(SIM_CHECK_DIR)/sim.log; then echo "sim-check: FAIL an assertion failed"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -n 10 $(SIM_CHECK_DIR)/sim.log; echo "sim-check: FAIL the simulator exited with $$status"; exit 1; fi; \
	grep -q '^BENCH PASS$$' $(SIM_CHECK_DIR)/sim.log || { echo "sim-check: FAIL no BENCH PASS line"; exit 1; }; \
	echo "sim-check: PASS"

sim-check-selftest:
	@tests/cases/run_sim_selftest.sh

# Memory self-test runs in the simulator, the macros behind the fault shim: the fault-free test at both grades,
# the command in every slot, the refused and reset cases and one fault of each kind, and then every fault of
# each kind in every macro at its first, middle and last address
MBIST_DIR ?= build/mbist

mbist-bench:
	@THREADS=$(THREADS) SIM_RUN='$(SIM_RUN)' scripts/mbist_bench.sh bench $(MBIST_DIR)/bench

mbist-faults:
	@THREADS=$(THREADS) SIM_RUN='$(SIM_RUN)' scripts/mbist_bench.sh faults $(MBIST_DIR)/faults

# The self-test runs fail on a design whose comparison misses a fault, and on a record that the model
# does not give
mbist-selftest:
	@THREADS=$(THREADS) SIM_RUN='$(SIM_RUN)' MBIST_DIR=$(MBIST_DIR) tests/cases/mbist/run_selftest.sh

# Four-state check that no control output is unknown after reset, and its bad case
check-reset-x:
	@scripts/check_reset_x.sh

check-reset-x-selftest:
	@if scripts/check_reset_x.sh tests/cases/reset_x_bad/files.f; then \
	    echo "check-reset-x-selftest: the bad top passed"; exit 1; \
	else echo "check-reset-x-selftest: the bad top failed, as it must"; fi

# Scan shift through every chain of the placed netlist, and its bad cases
check-scan: place
	@python3 scripts/scan_shift_check.py $(PLACE_DEF) --work $(BUILD_DIR)/scan_check --threads 4

check-scan-selftest:
	@tests/cases/run_scan_selftest.sh

# Equivalence of the placed, scan-stitched netlist with the RTL
equiv: place
	@$(call equiv_command,$(PLACE_DB),$(BUILD_DIR)/equiv)

# Prove the final layout's netlist equal to the RTL, which sign-off compares with the synthesized netlist
equiv-final: $(FINAL_STAGE)
	@$(call equiv_command,$(FINAL_DIR)/eqt.odb,$(BUILD_DIR)/equiv-final)

equiv-selftest: equiv
	@LANES=$(LANES) THREADS=$(THREADS) tests/cases/run_equiv_selftest.sh $(BUILD_DIR)

# Show that each layout report fails on its bad input, on the final layout
reports-selftest:
	@scripts/reports_selftest.sh $(FINAL_DIR)/eqt.def $(BUILD_DIR)/reports_selftest $(PNR_RUN)

# Check the spare cells of the placed layout, and show that the check fails on its bad cases
# The share is of the routed cells, and the clock trees and repairs add about 8% of cells after placement
check-spares: place
	@echo "[check] spare cells of the placed layout"
	@CHECK_DEF=$(PLACE_DEF) CHECK_SPARE_SHARE=1.0,2.2 CHECK_REPORT=$(BUILD_DIR)/place/eqt.place.spares.rpt $(PNR_RUN) scripts/spare_map.tcl | grep -E '^(PASS|FAIL|FIGURE|ERROR)'; \
	    test $${PIPESTATUS[0]} -eq 0
	@SELFTEST_CASES="$(wildcard tests/cases/reports/spares_*)" scripts/reports_selftest.sh $(PLACE_DEF) $(BUILD_DIR)/spares_selftest $(PNR_RUN)

# Hold buffers of a layout database by place, final layout unless CHECK_DB names another
CHECK_DB ?= $(FINAL_DIR)/eqt.odb
HOLD_REPORT ?= $(REPORTS_DIR)/eqt.hold_buffers.rpt

hold-report:
	@mkdir -p $(dir $(HOLD_REPORT))
	@echo "hold-report: hold buffers of $(CHECK_DB)"
	@CHECK_DB=$(CHECK_DB) CHECK_REPORT=$(HOLD_REPORT) $(PNR_RUN) scripts/hold_buffers.tcl > $(HOLD_REPORT:.rpt=.log) 2>&1; \
	status=$$?; grep -E '^(FIGURE|ERROR)' $(HOLD_REPORT:.rpt=.log) | sed 's/^/hold-report: /'; \
	if [ $$status -ne 0 ]; then echo "hold-report: FAIL, see $(HOLD_REPORT:.rpt=.log)"; exit 1; fi; \
	echo "hold-report: $(HOLD_REPORT)"

# The report fails on a missing database and on a file that is no database
hold-report-selftest:
	@mkdir -p $(BUILD_DIR)/hold_selftest
	@for db in $(BUILD_DIR)/hold_selftest/missing.odb verify.mk; do \
	    if CHECK_DB=$$db $(PNR_RUN) scripts/hold_buffers.tcl > $(BUILD_DIR)/hold_selftest/run.log 2>&1; then \
	        echo "hold-report-selftest: the report passed on $$db"; exit 1; \
	    fi; \
	    echo "hold-report-selftest: $$db failed, as it must: $$(grep -m1 '^ERROR' $(BUILD_DIR)/hold_selftest/run.log)"; \
	done

# The 160 MHz grade's design file against design.json, and its bad cases
check-grade-design:
	@python3 scripts/check_grade_design.py
	@for case in tests/cases/grade_design/*.json; do \
	    if python3 scripts/check_grade_design.py --grade $$case > /dev/null 2>&1; then \
	        echo "check-grade-design: FAIL the bad case $$case passed"; exit 1; \
	    else echo "check-grade-design: the bad case $$case failed, as it must"; fi; \
	done

# Mutants of the START check and the ID, each caught by the bench
BENCH_MUTANTS ?= build/mutants

start-mutants:
	@THREADS=$(THREADS) MUTANT_RUNS="start_check faults" scripts/bench_mutants.sh tests/cases/start_mutants $(BENCH_MUTANTS)/start

# Mutants of the tap processor's write register stage, each caught by the bench
write-stage-mutants:
	@THREADS=$(THREADS) MUTANT_RUNS="workload faults" scripts/bench_mutants.sh tests/cases/write_stage_mutants $(BENCH_MUTANTS)/write_stage

# Constraints and taps of the placed layout against the limits
early: place
	@signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out build/signoff/early$(OUTLINE_SUFFIX) -j $(THREADS)

# Sources, bench and mutants against the limits
signoff-function:
	@signoff run signoff/eqt.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

# Proofs that the surviving mutants change no output, each seen to fail on its bad case
# The RTL's own assertions are left out of the copies, because the proofs drive the units'
# other inputs freely. The memory self-test stays idle in them, with its ports tied off.
MUTANT_CASES = tests/cases/mutants
MUTANT_PROOFS = $(BUILD_DIR)/mutant_proofs
MUTANT_PROOF_NAMES = align_write_early copy_set_early window_flag_stuck release_push_lost

mutant-proofs:
	@for name in $(MUTANT_PROOF_NAMES); do \
	    dir=$(MUTANT_PROOFS)/$$name; \
	    rm -rf $$dir && mkdir -p $$dir || exit 1; \
	    for file in rtl/*.sv; do sed '/assert property/d' $$file > $$dir/$$(basename $$file) || exit 1; done; \
	    cp tb/cells/sg13g2_slgcp_1.v $(MUTANT_CASES)/proof_macros.sv $(MUTANT_CASES)/$$name.sby \
	        $(MUTANT_CASES)/$${name}_proof.sv $$dir/ || exit 1; \
	    echo "mutant-proofs: proving $$name by k-induction"; \
	    if ! (cd $$dir && sby -f $$name.sby prove > prove.log 2>&1); then \
	        tail -n 5 $$dir/prove.log; echo "mutant-proofs: no proof for $$name, see $$dir/prove.log"; exit 1; \
	    fi; \
	    (cd $$dir && patch -s -p1 < $(CURDIR)/$(MUTANT_CASES)/$${name}_bad.patch) || exit 1; \
	    echo "mutant-proofs: searching the bad case of $$name"; \
	    if (cd $$dir && sby -f $$name.sby bad > bad.log 2>&1); then \
	        echo "mutant-proofs: the bad case of $$name passed"; exit 1; \
	    elif grep -q 'DONE (FAIL' $$dir/bad.log; then \
	        grep -m1 'failed assertion' $$dir/bad.log | sed 's/^.*summary: */  /'; \
	        echo "mutant-proofs: $$name proved, and its bad case failed, as it must"; \
	    else tail -n 5 $$dir/bad.log; echo "mutant-proofs: the bad case of $$name did not run"; exit 1; fi; \
	done

POWER_CASES = tests/cases/power

# Power of a sign-off run by unit and cell kind, with the SRAMs' enable duty, and the budget held against both the
# check's figure and the one with every SRAM access counted at its duty
POWER_RUN ?= build/signoff/eqt
POWER_BUDGET_MW = 90.0
POWER_LIBERTY = $(SRAM_MASTERS:%=$(SRAM_DIR)/lib/%_typ_1p20V_25C.lib)
power-breakdown:
	@$(PYTHON) scripts/power_breakdown.py $(POWER_RUN)/power/instances.tsv --activity $(POWER_RUN)/activity/activity.tcl \
	    --report $(POWER_RUN)/report.json $(POWER_LIBERTY:%=--liberty %) --budget $(POWER_BUDGET_MW) \
	    --out $(POWER_RUN)/power_breakdown.md > /dev/null
	@grep -E '^(Total|Budget)' $(POWER_RUN)/power_breakdown.md | sed 's/^/power-breakdown: /'
	@echo "power-breakdown: $(POWER_RUN)/power_breakdown.md"

# The breakdown reads a good table, and fails on a row that lacks fields, on a negative power and on a total over its
# budget
power-breakdown-selftest:
	@$(PYTHON) scripts/power_breakdown.py tests/cases/power/good_rows.tsv --budget 1.0 > /dev/null || \
	    { echo "power-breakdown-selftest: the good table failed"; exit 1; }
	@if $(PYTHON) scripts/power_breakdown.py tests/cases/power/short_row.tsv > /dev/null 2>&1; then \
	    echo "power-breakdown-selftest: the table with a short row passed"; exit 1; \
	else echo "power-breakdown-selftest: the table with a short row failed, as it must"; fi
	@if $(PYTHON) scripts/power_breakdown.py tests/cases/power/negative_row.tsv > /dev/null 2>&1; then \
	    echo "power-breakdown-selftest: the table with a negative power passed"; exit 1; \
	else echo "power-breakdown-selftest: the table with a negative power failed, as it must"; fi
	@if $(PYTHON) scripts/power_breakdown.py tests/cases/power/good_rows.tsv --budget 0.001 > /dev/null 2>&1; then \
	    echo "power-breakdown-selftest: a total over its budget passed"; exit 1; \
	else echo "power-breakdown-selftest: a total over its budget failed, as it must"; fi
	@$(PYTHON) scripts/power_breakdown.py $(POWER_CASES)/mbist_rows.tsv --activity $(POWER_CASES)/mbist_activity.tcl \
	    $(POWER_LIBERTY:%=--liberty %) --budget 9.4 > /dev/null || \
	    { echo "power-breakdown-selftest: the self-test's table at 9.344 mW with its BIST accesses failed a budget of 9.4 mW"; exit 1; }
	@for case in "mbist_activity.tcl --budget 9.3:a total over its budget by the BIST ports' accesses alone" \
	             "mbist_unequal_activity.tcl:BIST enables of one port with different duties" \
	             "mbist_missing_activity.tcl:an activity without a BIST enable"; do \
	    arguments=$${case%%:*}; name=$${case#*:}; \
	    if result=$$($(PYTHON) scripts/power_breakdown.py $(POWER_CASES)/mbist_rows.tsv --activity $(POWER_CASES)/$$arguments \
	        $(POWER_LIBERTY:%=--liberty %) 2>&1 > /dev/null); then \
	        echo "power-breakdown-selftest: $$name passed"; exit 1; \
	    fi; \
	    echo "power-breakdown-selftest: $$name failed, as it must ($${result##*FAIL })"; \
	done

# Power and IR drop over the TRAIN16 phase of the workload, on the final layout of the outline that OUTLINE names
# The run carries no power goal. It must end in SIGNOFF PARTIAL with both checks passed, and its report.json must
# give the window, every figure of PEAK_FIGURES and the drop on every rail of PEAK_RAILS. The breakdown then
# counts the SRAM accesses at their duty over the window, with no budget for TRAIN16, since the budget is the whole
# run's.
PEAK_CONFIG = signoff/eqt_peak.toml
PEAK_RUN = build/signoff/peak$(OUTLINE_SUFFIX)
PEAK_RAILS = VDD VSS
PEAK_FIGURES = power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw sequential_power_mw \
               combinational_power_mw macro_power_mw workload_ns workload_energy_nj ir_drop_pct ir_drop_mv

define PEAK_READ
import json, re, sys

path, rails, names = sys.argv[1], sys.argv[2].split(), sys.argv[3].split()
label = sys.argv[4] if len(sys.argv) > 4 else "signoff-peak"

def fail(message):
    print(f"{label}: FAIL {path}: {message}")
    sys.exit(1)

# read the report
try:
    report = json.load(open(path))
    checks, figures = report["checks"], report["figures"]
    power, ir = checks["power"], checks["ir"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read the verdict, figures and checks: {error!r}")

# check the verdict
if report.get("verdict") != "PARTIAL":
    fail(f"verdict {report.get('verdict')}, not PARTIAL")
for name, check in (("power", power), ("ir", ir)):
    if check.get("status") != "pass":
        fail(f"the {name} check ended in {check.get('status')}")

# find the window
window = None
for note in power.get("notes", []):
    window = window or re.fullmatch(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)", note)
if not window:
    fail("the power check names no window")
print(f"{label}: window {window[1]} to {window[2]} ns of the run's {window[3]} ns")

# print the figures
for name in names:
    value = figures.get(name)
    if not isinstance(value, (int, float)):
        fail(f"no figure {name}")
    print(f"{label}: {name:24} {value:12.4f}")

# print the drop on each rail
items = {item.get("name"): item.get("text", "") for item in ir.get("items", [])}
for rail in rails:
    if f"drop/{rail}" not in items:
        fail(f"no drop on {rail}")
    drop = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)", items[f"drop/{rail}"])
    if not drop:
        fail(f"unparsed drop on {rail}: {items[f'drop/{rail}']}")
    print(f"{label}: drop on {rail:4} {float(drop[1]):.4f} % of the supply (limit {drop[2]} %), {drop[3]} mV, at {drop[4]}")
endef
export PEAK_READ

# A budget in PEAK_BUDGET_MW is held against both the check's figure and the one with every SRAM access at its duty
PEAK_LABEL ?= signoff-peak
PEAK_BUDGET_MW ?=

signoff-peak: signoff-peak-selftest
	@mkdir -p $(dir $(PEAK_RUN))
	@echo "$(PEAK_LABEL): power and ir of $(PEAK_CONFIG) on $(THREADS) cores, log in $(PEAK_RUN).log"
	@start=$$SECONDS; \
	signoff run $(PEAK_CONFIG) -D base=$(BUILD_DIR) -D build=$(BUILD_DIR) --only power,ir --out $(PEAK_RUN) -j $(THREADS) 2>&1 | tee $(PEAK_RUN).log; \
	status=$${PIPESTATUS[0]}; elapsed=$$((SECONDS - start)); \
	echo "$(PEAK_LABEL): the run took $$((elapsed / 60)) min $$((elapsed % 60)) s"; \
	if [ $$status -ne 0 ]; then echo "$(PEAK_LABEL): FAIL the run exited with $$status"; exit 1; fi; \
	tail -n 1 $(PEAK_RUN).log | grep -q '^SIGNOFF PARTIAL ' || { echo "$(PEAK_LABEL): FAIL the run did not end in SIGNOFF PARTIAL"; exit 1; }
	@$(PYTHON) -c "$$PEAK_READ" $(PEAK_RUN)/report.json "$(PEAK_RAILS)" "$(PEAK_FIGURES)" $(PEAK_LABEL)
	@rm -f $(PEAK_RUN)/power_breakdown.md; \
	$(PYTHON) scripts/power_breakdown.py $(PEAK_RUN)/power/instances.tsv --activity $(PEAK_RUN)/activity/activity.tcl \
	    --report $(PEAK_RUN)/report.json $(POWER_LIBERTY:%=--liberty %) $(if $(PEAK_BUDGET_MW),--budget $(PEAK_BUDGET_MW)) \
	    --out $(PEAK_RUN)/power_breakdown.md > /dev/null; \
	status=$$?; test -f $(PEAK_RUN)/power_breakdown.md || { echo "$(PEAK_LABEL): FAIL the breakdown wrote nothing"; exit 1; }; \
	grep -E '^(Total|Budget)' $(PEAK_RUN)/power_breakdown.md | sed 's/^/$(PEAK_LABEL): /'; \
	grep -q '^Total' $(PEAK_RUN)/power_breakdown.md || { echo "$(PEAK_LABEL): FAIL the breakdown has no total"; exit 1; }; \
	echo "$(PEAK_LABEL): $(PEAK_RUN)/power_breakdown.md"; \
	if [ $$status -ne 0 ]; then echo "$(PEAK_LABEL): FAIL the breakdown exited with $$status"; exit 1; fi

# Power and IR drop over the TRAIN16 phase of the workload at the 160 MHz grade, read and broken down alike
signoff-peak-160:
	@$(MAKE) --no-print-directory signoff-peak PEAK_CONFIG=signoff/eqt_peak_160.toml PEAK_RUN=build/signoff/peak_160$(OUTLINE_SUFFIX)

# Power and IR drop over the memory self-test's window of the bench's mbist run, read like TRAIN16's, with each
# grade's budget held against the check's figure and against the count with every SRAM access at its duty, the BIST
# ports' included, since the check counts a test access at the square of its enable's duty
signoff-mbist:
	@$(MAKE) --no-print-directory signoff-peak PEAK_LABEL=signoff-mbist PEAK_CONFIG=signoff/$(OUTLINE_NAME)_mbist.toml \
	    PEAK_RUN=build/signoff/mbist$(OUTLINE_SUFFIX) PEAK_BUDGET_MW=90.0

signoff-mbist-160:
	@$(MAKE) --no-print-directory signoff-peak PEAK_LABEL=signoff-mbist PEAK_CONFIG=signoff/$(OUTLINE_NAME)_mbist_160.toml \
	    PEAK_RUN=build/signoff/mbist_160$(OUTLINE_SUFFIX) PEAK_BUDGET_MW=100.0

# The reading of the report passes on a good report, and fails on each bad one
PEAK_CASES = tests/cases/power
PEAK_BAD_CASES = peak_missing_figure peak_missing_rail peak_ir_failed peak_no_window

signoff-peak-selftest:
	@$(PYTHON) -c "$$PEAK_READ" $(PEAK_CASES)/peak_report.json "$(PEAK_RAILS)" "$(PEAK_FIGURES)" > /dev/null || \
	    { echo "signoff-peak-selftest: the good report failed"; exit 1; }
	@for name in $(PEAK_BAD_CASES); do \
	    if result=$$($(PYTHON) -c "$$PEAK_READ" $(PEAK_CASES)/$$name.json "$(PEAK_RAILS)" "$(PEAK_FIGURES)"); then \
	        echo "signoff-peak-selftest: $$name passed"; exit 1; \
	    fi; \
	    echo "signoff-peak-selftest: $$name failed, as it must ($${result##*: })"; \
	done

# Surviving mutants that a unit bench catches: each patch goes into a copy of the sources, and the named
# unit bench must fail on it
MUTANT_UNITS = $(abspath $(BUILD_DIR)/mutant_units)
MUTANT_UNIT_CASES = read_age_stuck:eqt_tap_proc_tb write_held_by_copy_busy:eqt_tap_proc_tb

mutant-units:
	@for entry in $(MUTANT_UNIT_CASES); do \
	    name=$${entry%%:*}; bench=$${entry#*:}; dir=$(MUTANT_UNITS)/$$name; \
	    rm -rf $$dir && mkdir -p $$dir || exit 1; \
	    cp -r rtl tb tests scripts $$dir/ || exit 1; \
	    (cd $$dir && patch -s -p1 < $(CURDIR)/$(MUTANT_CASES)/$$name.patch) || exit 1; \
	    echo "mutant-units: $$bench on $$name"; \
	    (cd $$dir && THREADS=$(THREADS) OUT=$$dir/build scripts/run_unit.sh > $$dir/unit.log 2>&1); \
	    if grep -q "^unit: $$bench FAILED" $$dir/unit.log; then \
	        grep -m1 "Assertion failed" $$dir/build/$$bench/run.log | sed 's/^.*fail: */  /'; \
	        echo "mutant-units: $$bench caught $$name"; \
	    elif grep -q "^unit: $$bench passed" $$dir/unit.log; then \
	        echo "mutant-units: $$bench passed with $$name"; exit 1; \
	    else tail -n 5 $$dir/unit.log; echo "mutant-units: $$bench did not run on $$name"; exit 1; fi; \
	done

# Everything that CI runs
ci:
	@THREADS=$(THREADS) BUILD_DIR=$(BUILD_DIR) scripts/ci.sh

# The layout picture of the README, drawn from the final layout of the outline that OUTLINE names
doc-image: gds
	@$(KLAYOUT_PYTHON) flow/lib/doc_image.py --def $(FINAL_DIR)/eqt.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_MASTERS:%=$(SRAM_DIR)/lef/%.lef) --out doc/images/$(OUTLINE_NAME)_layout.png
