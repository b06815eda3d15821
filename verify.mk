# eqt verification targets, included by the Makefile

.PHONY: doc-image unit sim bench-verilator check-reset-x check-reset-x-selftest check-scan check-scan-selftest \
        equiv equiv-selftest early signoff-function ci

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

equiv-selftest: equiv
	@LANES=$(LANES) THREADS=$(THREADS) tests/cases/run_equiv_selftest.sh $(BUILD_DIR)

# Constraints and taps of the placed layout against the limits
early: place
	@signoff run signoff/eqt.toml --early $(PLACE_DEF) --out build/signoff/early -j $(THREADS)

# Sources, bench and mutants against the limits
signoff-function:
	@signoff run signoff/eqt.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

# Everything that CI runs
ci:
	@THREADS=$(THREADS) BUILD_DIR=$(BUILD_DIR) scripts/ci.sh

# The layout picture of the README, drawn from the final layout
doc-image: gds
	@IMAGE_DEF=$(BUILD_DIR)/final/eqt.def IMAGE_PNG=doc/images/eqt_layout.png $(IMAGE_RUN) flow/lib/doc_image.tcl
