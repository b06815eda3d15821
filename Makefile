# eqt synthesis and layout

SHELL := /bin/bash

LANES ?= 4
THREADS ?= 8
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/eqt
PYTHON ?= python3
export BUILD_DIR THREADS CORE_UTILIZATION PLACE_DENSITY

include tools/tools.mk

STAGE = $(PYTHON) scripts/stage.py
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

CONSTRAINTS = constraints/func.sdc constraints/scan_shift.sdc constraints/eqt_common.tcl
FLOW_SETUP = flow/eqt/setup.tcl flow/lib/common.tcl
LAYOUT_SETTINGS = "util=$(CORE_UTILIZATION)" "tools=$(TOOL_VERSIONS)"
PLACE_SETTINGS = $(LAYOUT_SETTINGS) "density=$(PLACE_DENSITY)"

SYNTH_DIR = $(BUILD_DIR)/synth
NETLIST = $(SYNTH_DIR)/eqt.synth.v
FLOORPLAN_DB = $(BUILD_DIR)/floorplan/eqt.floorplan.odb
FLOORPLAN_DEF = $(BUILD_DIR)/floorplan/eqt.floorplan.def
SCAN_DB = $(BUILD_DIR)/scan/eqt.scan.odb
PDN_DB = $(BUILD_DIR)/pdn/eqt.pdn.odb
PLACE_DB = $(BUILD_DIR)/place/eqt.place.odb
PLACE_DEF = $(BUILD_DIR)/place/eqt.place.def
PLACE_PNG = $(BUILD_DIR)/place/eqt.place.png
GROUTE_DB = $(BUILD_DIR)/groute/eqt.groute.odb

RTL_FILES = $(shell $(PYTHON) scripts/design_files.py $(DESIGN_JSON) | grep -v '^+')

.PHONY: synth floorplan floorplan-init scan pdn place place-image groute ci-flow \
        check-floorplan check-floorplan-selftest

# Synthesize the sources that design.json lists
synth:
	@test -f $(DESIGN_JSON) || { echo "synth: $(DESIGN_JSON) is missing"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@$(PYTHON) scripts/design_files.py $(DESIGN_JSON) > $(SYNTH_DIR)/sources.f
	@$(STAGE) $(SYNTH_DIR)/synth.stamp --name synth --log $(SYNTH_DIR)/synth.log \
	    --inputs $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_INPUTS) $(CONSTRAINTS) \
	    --settings "lanes=$(LANES)" "tools=$(TOOL_VERSIONS)" --outputs $(NETLIST) \
	    -- $(call synth_command,$(SYNTH_DIR)/sources.f,$(SYNTH_DIR))

# Size the core, place macros and pins
floorplan-init: synth
	@$(STAGE) $(BUILD_DIR)/floorplan/floorplan.stamp --name floorplan --log $(BUILD_DIR)/floorplan/floorplan.log \
	    --inputs $(NETLIST) $(FLOW_SETUP) flow/lib/floorplan.tcl flow/eqt/floorplan.tcl flow/eqt/tracks.tcl $(CONSTRAINTS) \
	    --settings $(LAYOUT_SETTINGS) --outputs $(FLOORPLAN_DB) $(FLOORPLAN_DEF) \
	    -- $(PNR_RUN) flow/eqt/floorplan.tcl

# Swap in scan flops
scan: floorplan-init
	@$(STAGE) $(BUILD_DIR)/scan/scan.stamp --name scan --log $(BUILD_DIR)/scan/scan.log \
	    --inputs $(FLOORPLAN_DB) $(FLOW_SETUP) flow/lib/scan.tcl flow/eqt/scan.tcl $(CONSTRAINTS) \
	    --settings $(LAYOUT_SETTINGS) --outputs $(SCAN_DB) \
	    -- $(PNR_RUN) flow/eqt/scan.tcl

# Build the power grid
pdn: scan
	@$(STAGE) $(BUILD_DIR)/pdn/pdn.stamp --name pdn --log $(BUILD_DIR)/pdn/pdn.log \
	    --inputs $(SCAN_DB) $(FLOW_SETUP) flow/eqt/pdn.tcl $(CONSTRAINTS) \
	    --settings $(LAYOUT_SETTINGS) --outputs $(PDN_DB) \
	    -- $(PNR_RUN) flow/eqt/pdn.tcl

# Run the floorplan stages
floorplan: pdn

# Place, stitch the chains and report
place: pdn
	@$(STAGE) $(BUILD_DIR)/place/place.stamp --name place --log $(BUILD_DIR)/place/place.log \
	    --inputs $(PDN_DB) $(FLOW_SETUP) flow/lib/scan.tcl flow/eqt/place.tcl scripts/channel_density.tcl $(CONSTRAINTS) \
	    --settings $(PLACE_SETTINGS) --outputs $(PLACE_DB) $(PLACE_DEF) \
	    -- $(PNR_RUN) flow/eqt/place.tcl
	@$(MAKE) --no-print-directory place-image

# Draw the placed layout
place-image:
	@$(STAGE) $(BUILD_DIR)/place/image.stamp --name place-image --log $(BUILD_DIR)/place/image.log \
	    --inputs $(PLACE_DEF) flow/lib/image.tcl --outputs $(PLACE_PNG) \
	    -- env IMAGE_DEF=$(PLACE_DEF) IMAGE_PNG=$(PLACE_PNG) $(IMAGE_RUN) flow/lib/image.tcl

# Route globally for congestion
groute: place
	@$(STAGE) $(BUILD_DIR)/groute/groute.stamp --name groute --log $(BUILD_DIR)/groute/groute.log \
	    --inputs $(PLACE_DB) $(FLOW_SETUP) flow/eqt/groute.tcl $(CONSTRAINTS) \
	    --settings $(PLACE_SETTINGS) --outputs $(GROUTE_DB) \
	    -- $(PNR_RUN) flow/eqt/groute.tcl

# Check the floorplan and scan targets
check-floorplan: place
	@echo "[check] floorplan stage"
	@CHECK_DEF=$(FLOORPLAN_DEF) CHECK_STAGE=floorplan $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO\|^read \|generated-by' ; test $${PIPESTATUS[0]} -eq 0
	@echo "[check] placed layout"
	@CHECK_DEF=$(PLACE_DEF) CHECK_STAGE=place $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO\|^read \|generated-by' ; test $${PIPESTATUS[0]} -eq 0

# Show that the check fails on bad layouts
check-floorplan-selftest: place
	@scripts/check_selftest.sh $(PLACE_DEF) place $(BUILD_DIR)/selftest $(PNR_RUN)

# Run the flow through placement, with its checks
ci-flow: check-floorplan check-floorplan-selftest
