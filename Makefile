# eqt synthesis and layout

SHELL := /bin/bash

LANES ?= 3
# Runs repeat exactly only at one thread count, so the count is part of every stage's settings
THREADS ?= 4
# Checks that sign-off runs side by side, which change no result
SIGNOFF_JOBS ?= $(THREADS)
DESIGN_JSON ?= design.json
# The outline: release 2.0's (standard, the default) or the compact derivative's, each built in its own folder
OUTLINE ?= standard
OUTLINE_SUFFIX = $(if $(filter standard,$(OUTLINE)),,_$(OUTLINE))
OUTLINE_NAME = eqt$(OUTLINE_SUFFIX)
BUILD_DIR ?= build/$(OUTLINE_NAME)
PYTHON ?= python3
export OUTLINE BUILD_DIR THREADS PLACE_DENSITY SIGNOFF_JOBS

include tools/tools.mk

STAGE = $(PYTHON) scripts/stage.py
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

CONSTRAINTS = $(sort $(wildcard constraints/*.sdc)) constraints/eqt_common.tcl
# Synthesis and the layout meet the 160 MHz grade, the tighter of the two
SYNTH_SDC = constraints/func_160.sdc
FLOW_SETUP = flow/eqt/setup.tcl flow/lib/common.tcl flow/eqt/capture_repair.sdc
LAYOUT_SETTINGS = "threads=$(THREADS)" "tools=$(TOOL_VERSIONS)" "outline=$(OUTLINE)"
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
CTS_DB = $(BUILD_DIR)/cts/eqt.cts.odb
GROUTE_DB = $(BUILD_DIR)/groute/eqt.groute.odb
ROUTE_DB = $(BUILD_DIR)/route/eqt.route.odb
FINAL_DIR = $(BUILD_DIR)/final
FINAL_VIEWS = $(FINAL_DIR)/eqt.odb $(FINAL_DIR)/eqt.def $(FINAL_DIR)/eqt.v
FINAL_GDS = $(FINAL_DIR)/eqt.gds
FINAL_PNG = $(FINAL_DIR)/eqt.png
VIEWS_DIR = $(BUILD_DIR)/views
VIEW_CORNERS = slow fast typ
VIEW_MODES = func scan_shift scan_capture func_160 at_speed
# Modes with a timing model besides the 144 MHz functional one, which keeps the plain name eqt.CORNER.lib
VIEW_MODEL_MODES = scan_capture func_160 at_speed
VIEW_MODE_MODELS = $(foreach mode,$(VIEW_MODEL_MODES),$(VIEW_CORNERS:%=$(VIEWS_DIR)/eqt.$(mode).%.lib))
VIEW_MODELS = $(VIEW_CORNERS:%=$(VIEWS_DIR)/eqt.%.lib) $(VIEW_MODE_MODELS)
VIEW_FILES = $(VIEWS_DIR)/eqt.lef $(VIEWS_DIR)/eqt.v $(VIEW_MODELS) $(VIEW_CORNERS:%=$(VIEWS_DIR)/eqt.%.spef) $(VIEW_MODES:%=$(VIEWS_DIR)/eqt.%.sdc)
VIEW_CHECK = CHECK_DEF=$(FINAL_DIR)/eqt.def CHECK_NETLIST=$(VIEWS_DIR)/eqt.v tclsh scripts/check_views.tcl
READBACK_DIR = $(VIEWS_DIR)/readback
READBACK_SCRIPTS = scripts/readback_top.tcl scripts/readback_block.tcl scripts/readback_ports.tcl
REPORTS_DIR = $(BUILD_DIR)/reports
HANDOFF_REPORTS = $(addprefix $(REPORTS_DIR)/eqt.,gray.rpt clock.rpt scan_chains.rpt reset_tree.rpt worst_paths.rpt scan_en.rpt capture.rpt spares.rpt hold_buffers.rpt)
HANDOFF_NOTES = doc/eco.rst
HANDOFF_EXTRA ?=
HANDOFF_DIR = $(BUILD_DIR)/handoff
# The stage that writes the final views: the repair of the routed layout, or a metal-only ECO in an ECO build
FINAL_STAGE ?= eco
ECO_BASE_DIR ?= build/$(OUTLINE_NAME)
ECO_BUILD_DIR ?= build/eco/$(OUTLINE_NAME)
# A function-keeping patch that proves the stage on the current layout
ECO_PATCH ?= flow/eqt/patches/spare_inverter_pairs.tcl
COMMIT := $(shell git rev-parse HEAD 2>/dev/null)$(shell git diff --quiet HEAD 2>/dev/null || echo ' with uncommitted changes')

# Kit layouts for the GDS, and the platform's layer files, read where they lie
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_MASTERS:%=$(SRAM_DIR)/lef/%.lef)
GDS_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_MASTERS:%=$(SRAM_DIR)/gds/%.gds)
# The SRAMs' bit-cell kit has empty corner, edge and tap cells
GDS_ALLOW_EMPTY = RM_IHPSG13_.P_BITKIT_.*
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
IMAGE_WIDTH = 1200

RTL_FILES = $(shell $(PYTHON) scripts/design_files.py $(DESIGN_JSON) | grep -v '^+')

.PHONY: derive-outline pin-groups supply supply-selftest density-selftest synth floorplan floorplan-init scan pdn place place-image cts groute route final eco eco-metal eco-metal-selftest eco-build eco-equiv eco-handoff eco-masks eco-signoff gds views \
        check-views check-readback-selftest handoff signoff signoff-outline signoff-base signoff-160 reports ci-flow \
        check-floorplan check-floorplan-selftest

# Synthesize the sources that design.json lists
synth:
	@test -f $(DESIGN_JSON) || { echo "synth: $(DESIGN_JSON) is missing"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@$(PYTHON) scripts/design_files.py $(DESIGN_JSON) > $(SYNTH_DIR)/sources.f
	@$(STAGE) $(SYNTH_DIR)/synth.stamp --name synth --log $(SYNTH_DIR)/synth.log \
	    --inputs $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_INPUTS) $(CONSTRAINTS) \
	    --settings "lanes=$(LANES)" "threads=$(THREADS)" "tools=$(TOOL_VERSIONS)" --outputs $(NETLIST) \
	    -- $(call synth_command,$(SYNTH_DIR)/sources.f,$(SYNTH_DIR))

# Derive an outline from the synthesized netlist at OUTLINE_UTILIZATION, as at RTL freeze
OUTLINE_UTILIZATION ?= 0.65
derive-outline: synth
	@mkdir -p $(BUILD_DIR)/floorplan
	@env OUTLINE_UTILIZATION=$(OUTLINE_UTILIZATION) OUTLINE_REPORT=$(BUILD_DIR)/floorplan/outline.rpt \
	    $(PNR_RUN) scripts/derive_outline.tcl > $(BUILD_DIR)/floorplan/derive_outline.log 2>&1 || \
	    { tail -n 5 $(BUILD_DIR)/floorplan/derive_outline.log; exit 1; }
	@cat $(BUILD_DIR)/floorplan/outline.rpt

# List the pin groups of both outlines, with their edges and spans, from their floorplans
pin-groups:
	@$(MAKE) --no-print-directory OUTLINE=standard BUILD_DIR=build/eqt floorplan-init
	@$(MAKE) --no-print-directory OUTLINE=compact BUILD_DIR=build/eqt_compact floorplan-init
	@$(PYTHON) scripts/pin_groups.py standard=build/eqt/floorplan/eqt.floorplan.def compact=build/eqt_compact/floorplan/eqt.floorplan.def

# Size the core, place macros and pins
floorplan-init: synth
	@$(STAGE) $(BUILD_DIR)/floorplan/floorplan.stamp --name floorplan --log $(BUILD_DIR)/floorplan/floorplan.log \
	    --inputs $(NETLIST) $(FLOW_SETUP) $(PNR_INPUTS) flow/lib/floorplan.tcl flow/eqt/floorplan.tcl flow/eqt/tracks.tcl $(CONSTRAINTS) \
	    --settings $(LAYOUT_SETTINGS) --outputs $(FLOORPLAN_DB) $(FLOORPLAN_DEF) \
	    -- $(PNR_RUN) flow/eqt/floorplan.tcl

# Swap in scan flops
scan: floorplan-init
	@$(STAGE) $(BUILD_DIR)/scan/scan.stamp --name scan --log $(BUILD_DIR)/scan/scan.log \
	    --inputs $(FLOORPLAN_DB) $(FLOW_SETUP) $(PNR_INPUTS) flow/lib/scan.tcl flow/eqt/scan.tcl $(CONSTRAINTS) \
	    --settings $(LAYOUT_SETTINGS) --outputs $(SCAN_DB) \
	    -- $(PNR_RUN) flow/eqt/scan.tcl

# Build the power grid
pdn: scan
	@$(STAGE) $(BUILD_DIR)/pdn/pdn.stamp --name pdn --log $(BUILD_DIR)/pdn/pdn.log \
	    --inputs $(SCAN_DB) $(FLOW_SETUP) $(PNR_INPUTS) flow/eqt/pdn.tcl $(CONSTRAINTS) \
	    --settings $(LAYOUT_SETTINGS) --outputs $(PDN_DB) \
	    -- $(PNR_RUN) flow/eqt/pdn.tcl

# Run the floorplan stages
floorplan: pdn

# Place, stitch the chains and report
place: pdn
	@$(STAGE) $(BUILD_DIR)/place/place.stamp --name place --log $(BUILD_DIR)/place/place.log \
	    --inputs $(PDN_DB) $(FLOW_SETUP) $(PNR_INPUTS) flow/lib/scan.tcl flow/lib/repair.tcl flow/lib/spares.tcl flow/lib/floorplan.tcl flow/lib/stations.tcl \
	        flow/eqt/place.tcl scripts/channel_density.tcl $(CONSTRAINTS) \
	    --settings $(PLACE_SETTINGS) --outputs $(PLACE_DB) $(PLACE_DEF) \
	    -- $(PNR_RUN) flow/eqt/place.tcl
	@$(MAKE) --no-print-directory place-image

# Draw the placed layout
place-image:
	@$(STAGE) $(BUILD_DIR)/place/image.stamp --name place-image --log $(BUILD_DIR)/place/image.log \
	    --inputs $(PLACE_DEF) flow/lib/image.tcl --outputs $(PLACE_PNG) \
	    -- env IMAGE_DEF=$(PLACE_DEF) IMAGE_PNG=$(PLACE_PNG) $(IMAGE_RUN) flow/lib/image.tcl

# Build the clock trees, then repair setup and hold
cts: place
	@$(STAGE) $(BUILD_DIR)/cts/cts.stamp --name cts --log $(BUILD_DIR)/cts/cts.log \
	    --inputs $(PLACE_DB) $(FLOW_SETUP) $(PNR_INPUTS) flow/lib/repair.tcl flow/lib/clock.tcl flow/lib/floorplan.tcl flow/lib/stations.tcl \
	        flow/eqt/clock.tcl scripts/channel_density.tcl $(CONSTRAINTS) \
	    --settings $(PLACE_SETTINGS) --outputs $(CTS_DB) \
	    -- $(PNR_RUN) flow/eqt/clock.tcl

# Route globally, then repair on the routes
groute: cts
	@$(STAGE) $(BUILD_DIR)/groute/groute.stamp --name groute --log $(BUILD_DIR)/groute/groute.log \
	    --inputs $(CTS_DB) $(FLOW_SETUP) $(PNR_INPUTS) flow/lib/repair.tcl flow/lib/route.tcl flow/lib/floorplan.tcl flow/lib/stations.tcl \
	        flow/eqt/groute.tcl scripts/channel_density.tcl $(CONSTRAINTS) \
	    --settings $(PLACE_SETTINGS) --outputs $(GROUTE_DB) \
	    -- $(PNR_RUN) flow/eqt/groute.tcl

# Report the vertical routing supply beside the banks on the global routes, which fails on an edge over its derated
# capacity
GROUTE_SUPPLY = $(BUILD_DIR)/groute/eqt.groute.supply.rpt
# A channel width in um, to which the report also scales each lane channel's use
SUPPLY_SCALE_TO ?=
supply: groute
	@$(STAGE) $(BUILD_DIR)/groute/supply.stamp --name supply --log $(BUILD_DIR)/groute/supply.log \
	    --inputs $(GROUTE_DB) flow/eqt/setup.tcl flow/lib/common.tcl $(PNR_INPUTS) scripts/vertical_supply.tcl \
	    --settings $(LAYOUT_SETTINGS) "scale=$(SUPPLY_SCALE_TO)" --outputs $(GROUTE_SUPPLY) \
	    -- env SUPPLY_DB=$(GROUTE_DB) SUPPLY_REPORT=$(GROUTE_SUPPLY) SUPPLY_SCALE_TO=$(SUPPLY_SCALE_TO) $(PNR_RUN) scripts/vertical_supply.tcl

# Show that the supply report fails on its bad cases
supply-selftest: groute
	@tests/cases/run_supply_selftest.sh $(GROUTE_DB) $(BUILD_DIR)/supply_selftest $(PNR_RUN)

# Show that the density report fails on its bad cases
density-selftest: place
	@tests/cases/run_density_selftest.sh $(PLACE_DB) $(BUILD_DIR)/density_selftest $(PNR_RUN)

# Repair antennas and route in detail
route: groute
	@$(STAGE) $(BUILD_DIR)/route/route.stamp --name route --log $(BUILD_DIR)/route/route.log \
	    --inputs $(GROUTE_DB) $(FLOW_SETUP) $(PNR_INPUTS) flow/lib/route.tcl flow/lib/scan.tcl flow/eqt/route.tcl $(CONSTRAINTS) \
	    --settings $(PLACE_SETTINGS) --outputs $(ROUTE_DB) \
	    -- $(PNR_RUN) flow/eqt/route.tcl

# Fill, write the final database, DEF and netlist, and time them
final: route
	@$(STAGE) $(BUILD_DIR)/final/final.stamp --name final --log $(BUILD_DIR)/final/final.log \
	    --inputs $(ROUTE_DB) $(FLOW_SETUP) $(PNR_INPUTS) flow/lib/repair.tcl flow/lib/route.tcl flow/lib/clock.tcl flow/eqt/final.tcl $(CONSTRAINTS) \
	    --settings $(PLACE_SETTINGS) --outputs $(FINAL_VIEWS) \
	    -- $(PNR_RUN) flow/eqt/final.tcl

# Repair what the routed layout still misses, rewriting the final views
# The stage follows the final stage's log, not the views that it rewrites itself, so that it runs once on each new
# final layout and a later call finds it up to date.
eco: final
	@$(STAGE) $(BUILD_DIR)/eco/eco.stamp --name eco --log $(BUILD_DIR)/eco/eco.log \
	    --inputs $(FINAL_DIR)/final.log $(FLOW_SETUP) $(PNR_INPUTS) flow/lib/repair.tcl flow/lib/route.tcl flow/eqt/eco.tcl $(CONSTRAINTS) \
	    --settings $(PLACE_SETTINGS) --outputs $(FINAL_VIEWS) \
	    -- $(PNR_RUN) flow/eqt/eco.tcl

# Apply a patch in metal alone to the base's routed layout, in the ECO build
eco-metal:
	@$(STAGE) $(FINAL_DIR)/eco_metal.stamp --name eco-metal --log $(BUILD_DIR)/eco_metal/eco_metal.log \
	    --inputs $(ECO_BASE_DIR)/final/eqt.odb $(ECO_PATCH) $(FLOW_SETUP) $(PNR_INPUTS) flow/lib/repair.tcl flow/lib/route.tcl \
	        flow/lib/eco.tcl flow/eqt/eco_metal.tcl $(CONSTRAINTS) \
	    --settings $(LAYOUT_SETTINGS) --outputs $(FINAL_VIEWS) \
	    -- env ECO_BASE=$(ECO_BASE_DIR)/final/eqt.odb ECO_PATCH=$(ECO_PATCH) $(PNR_RUN) flow/eqt/eco_metal.tcl

# Show that the ECO stage stops on a patch that moves or resizes a cell
eco-metal-selftest: gds
	@mkdir -p $(BUILD_DIR)/eco_selftest
	@for patch in tests/cases/eco/*.tcl; do \
	    name=$$(basename $$patch .tcl); dir=$(BUILD_DIR)/eco_selftest/$$name; \
	    if env BUILD_DIR=$$dir ECO_BASE=$(FINAL_DIR)/eqt.odb ECO_PATCH=$$patch $(PNR_RUN) flow/eqt/eco_metal.tcl > $$dir.log 2>&1; then \
	        echo "eco-metal-selftest: FAIL the stage took $$patch"; exit 1; \
	    elif grep -q "cells differ from the base layout" $$dir.log; then \
	        echo "eco-metal-selftest: $$name stopped, as it must: $$(grep -m1 'changed from' $$dir.log)"; \
	    else echo "eco-metal-selftest: FAIL $$name stopped for another reason, see $$dir.log"; exit 1; fi; \
	done

# Build the base, then the ECO build's final views, GDS and hand-off views on the base's netlist
ECO_MAKE = $(MAKE) --no-print-directory FINAL_STAGE=eco-metal BUILD_DIR=$(ECO_BUILD_DIR) ECO_BASE_DIR=$(BUILD_DIR) SYNTH_DIR=$(SYNTH_DIR)
eco-build: gds
	@$(ECO_MAKE) gds views

# Prove the ECO build's netlist equal to the RTL, since the patch keeps the function
eco-equiv: eco-build
	@$(ECO_MAKE) equiv-final

# Write the ECO build's reports and hand-off, with the mask comparison and the changed paths' slack, and check its views
ECO_HANDOFF_EXTRA = $(ECO_BUILD_DIR)/reports/eqt.masks.rpt $(ECO_BUILD_DIR)/eco_metal/eqt.eco_metal.slack.rpt
eco-handoff: eco-build eco-masks
	@$(ECO_MAKE) handoff check-views HANDOFF_EXTRA="$(ECO_HANDOFF_EXTRA)"

# The masks that the ECO build changed, from the two GDS
ECO_MASKS = $(ECO_BUILD_DIR)/reports/eqt.masks.rpt
eco-masks: eco-build
	@$(STAGE) $(ECO_BUILD_DIR)/reports/masks.stamp --name eco-masks --log $(ECO_BUILD_DIR)/reports/masks.log \
	    --inputs $(FINAL_GDS) $(ECO_BUILD_DIR)/final/eqt.gds scripts/mask_diff.py --outputs $(ECO_MASKS) \
	    -- $(KLAYOUT_PYTHON) scripts/mask_diff.py --base $(FINAL_GDS) --changed $(ECO_BUILD_DIR)/final/eqt.gds --top eqt \
	    --map $(PLATFORM_DIR)/sg13g2.map --report $(ECO_MASKS)

# Merge the cell layouts into the GDS, and draw the routed layout
gds: $(FINAL_STAGE)
	@$(STAGE) $(FINAL_DIR)/gds.stamp --name gds --log $(FINAL_DIR)/gds.log \
	    --inputs $(FINAL_DIR)/eqt.def flow/lib/merge_gds.py --settings "tools=$(TOOL_VERSIONS)" --outputs $(FINAL_GDS) \
	    -- $(KLAYOUT_PYTHON) flow/lib/merge_gds.py --def $(FINAL_DIR)/eqt.def --top eqt \
	    --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(FINAL_GDS)
	@$(STAGE) $(FINAL_DIR)/image.stamp --name final-image --log $(FINAL_DIR)/image.log \
	    --inputs $(FINAL_DIR)/eqt.def flow/lib/image.tcl --settings "width=$(IMAGE_WIDTH)" --outputs $(FINAL_PNG) \
	    -- env IMAGE_DEF=$(FINAL_DIR)/eqt.def IMAGE_PNG=$(FINAL_PNG) IMAGE_WIDTH=$(IMAGE_WIDTH) $(IMAGE_RUN) flow/lib/image.tcl

# Write the abstract, the netlist, a timing model and SPEF per corner, and the constraints of each mode, then check them
views: $(FINAL_STAGE)
	@for corner in $(VIEW_CORNERS); do \
	    $(STAGE) $(VIEWS_DIR)/$$corner.stamp --name views-$$corner --log $(VIEWS_DIR)/$$corner.log \
	        --inputs $(FINAL_VIEWS) $(FLOW_SETUP) $(PNR_INPUTS) flow/lib/route.tcl flow/eqt/views.tcl $(CONSTRAINTS) \
	        --settings $(LAYOUT_SETTINGS) --outputs $(VIEWS_DIR)/eqt.$$corner.lib $(VIEWS_DIR)/eqt.$$corner.spef \
	            $$(test $$corner = slow && echo $(VIEWS_DIR)/eqt.lef $(VIEWS_DIR)/eqt.v) \
	        -- env VIEW_CORNER=$$corner $(PNR_RUN) flow/eqt/views.tcl || exit 1; \
	done
	@for mode in $(VIEW_MODEL_MODES); do for corner in $(VIEW_CORNERS); do \
	    $(STAGE) $(VIEWS_DIR)/$$mode.$$corner.stamp --name views-$$mode-$$corner --log $(VIEWS_DIR)/$$mode.$$corner.log \
	        --inputs $(FINAL_VIEWS) $(VIEWS_DIR)/eqt.$$corner.spef $(FLOW_SETUP) $(PNR_INPUTS) flow/lib/route.tcl flow/eqt/views.tcl $(CONSTRAINTS) \
	            $(wildcard flow/eqt/model_*.sdc) \
	        --settings $(LAYOUT_SETTINGS) --outputs $(VIEWS_DIR)/eqt.$$mode.$$corner.lib \
	        -- env VIEW_CORNER=$$corner VIEW_MODEL_MODE=$$mode $(PNR_RUN) flow/eqt/views.tcl || exit 1; \
	done; done
	@for mode in $(VIEW_MODES); do \
	    $(STAGE) $(VIEWS_DIR)/$$mode.stamp --name views-$$mode --log $(VIEWS_DIR)/$$mode.log \
	        --inputs $(FINAL_VIEWS) $(VIEWS_DIR)/eqt.slow.spef $(FLOW_SETUP) $(PNR_INPUTS) flow/eqt/views_sdc.tcl $(CONSTRAINTS) \
	        --settings $(LAYOUT_SETTINGS) --outputs $(VIEWS_DIR)/eqt.$$mode.sdc \
	        -- env VIEW_MODE=$$mode $(PNR_RUN) flow/eqt/views_sdc.tcl || exit 1; \
	done
	@$(STAGE) $(VIEWS_DIR)/check.stamp --name views-check --log $(VIEWS_DIR)/check.log \
	    --inputs $(VIEWS_DIR)/eqt.lef $(VIEWS_DIR)/eqt.v $(VIEW_MODELS) $(FINAL_DIR)/eqt.def flow/eqt/setup.tcl scripts/check_views.tcl \
	    -- env CHECK_LEF=$(VIEWS_DIR)/eqt.lef CHECK_LIBS="$(VIEW_MODELS)" $(VIEW_CHECK)

# Show that the view check fails on doctored views, then read the views back in a one-instance top at each corner and
# in each mode, time the routed layout's own ports alike, and compare the two within the limits on a model figure
check-views: views check-readback-selftest
	@$(STAGE) $(VIEWS_DIR)/selftest.stamp --name views-check-selftest --log $(VIEWS_DIR)/selftest.log \
	    --inputs $(VIEWS_DIR)/eqt.lef $(VIEWS_DIR)/eqt.v $(VIEW_MODELS) $(FINAL_DIR)/eqt.def flow/eqt/setup.tcl scripts/check_views.tcl \
	        $(wildcard tests/cases/views/*.tcl) \
	    -- env CHECK_LEF=$(VIEWS_DIR)/eqt.lef CHECK_LIBS="$(VIEW_MODELS)" CHECK_CASES=tests/cases/views CHECK_WORK=$(VIEWS_DIR)/selftest $(VIEW_CHECK)
	@for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	    $(STAGE) $(READBACK_DIR)/top.$$corner.$$mode.stamp --name readback-top-$$corner-$$mode --log $(READBACK_DIR)/top.$$corner.$$mode.log \
	        --inputs $(VIEWS_DIR)/eqt.lef $(VIEWS_DIR)/eqt.v $(VIEWS_DIR)/eqt.$$corner.lib \
	            $(foreach mode,$(VIEW_MODEL_MODES),$(VIEWS_DIR)/eqt.$(mode).$$corner.lib) $(VIEWS_DIR)/eqt.$$mode.sdc \
	            $(FLOW_SETUP) $(PNR_INPUTS) $(READBACK_SCRIPTS) \
	        --settings "tools=$(TOOL_VERSIONS)" --outputs $(READBACK_DIR)/top.$$corner.$$mode.ports \
	        -- env READBACK_CORNER=$$corner READBACK_MODE=$$mode $(PNR_RUN) scripts/readback_top.tcl || exit 1; \
	    $(STAGE) $(READBACK_DIR)/block.$$corner.$$mode.stamp --name readback-block-$$corner-$$mode --log $(READBACK_DIR)/block.$$corner.$$mode.log \
	        --inputs $(FINAL_DIR)/eqt.odb $(VIEWS_DIR)/eqt.$$corner.spef $(FLOW_SETUP) $(PNR_INPUTS) $(READBACK_SCRIPTS) $(CONSTRAINTS) \
	        --settings "tools=$(TOOL_VERSIONS)" --outputs $(READBACK_DIR)/block.$$corner.$$mode.ports \
	        -- env READBACK_CORNER=$$corner READBACK_MODE=$$mode $(PNR_RUN) scripts/readback_block.tcl || exit 1; \
	done; done
	@$(STAGE) $(READBACK_DIR)/compare.stamp --name readback-compare --log $(READBACK_DIR)/compare.log \
	    --inputs $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(READBACK_DIR)/top.$(corner).$(mode).ports $(READBACK_DIR)/block.$(corner).$(mode).ports)) \
	        scripts/readback_compare.tcl --outputs $(READBACK_DIR)/eqt.readback.rpt \
	    -- env READBACK_DIR=$(READBACK_DIR) READBACK_MODES="$(VIEW_MODES)" tclsh scripts/readback_compare.tcl

# Show that the read-back comparison fails on doctored port figures, without a layout
check-readback-selftest:
	@READBACK_CASES=tests/cases/readback READBACK_WORK=$(BUILD_DIR)/readback_selftest tclsh scripts/readback_selftest.tcl

# Collect the hand-off: the GDS, the views, the reports, and a manifest of them with the commit
handoff: gds views reports hold-report
	@missing=""; for report in $(HANDOFF_REPORTS) $(HANDOFF_EXTRA); do test -f $$report || missing="$$missing $$report"; done; \
	if [ -n "$$missing" ]; then echo "handoff: FAIL, reports missing (make reports writes them):$$missing"; exit 1; fi
	@$(STAGE) $(VIEWS_DIR)/handoff.stamp --name handoff --log $(VIEWS_DIR)/handoff.log \
	    --inputs $(FINAL_GDS) $(VIEW_FILES) $(HANDOFF_REPORTS) $(HANDOFF_EXTRA) $(HANDOFF_NOTES) --settings "commit=$(COMMIT)" --outputs $(HANDOFF_DIR)/eqt.manifest \
	    -- bash -c 'set -e; mkdir -p $(HANDOFF_DIR); rm -f $(HANDOFF_DIR)/eqt.manifest; \
	        cp -f $(FINAL_GDS) $(VIEW_FILES) $(HANDOFF_REPORTS) $(HANDOFF_EXTRA) $(HANDOFF_NOTES) $(HANDOFF_DIR)/; \
	        cd $(HANDOFF_DIR); \
	        { echo "commit $(COMMIT)"; sha256sum $(notdir $(FINAL_GDS) $(VIEW_FILES) $(HANDOFF_REPORTS) $(HANDOFF_EXTRA) $(HANDOFF_NOTES)); } > eqt.manifest.new; \
	        mv eqt.manifest.new eqt.manifest; echo "handoff: $(HANDOFF_DIR), $$(($$(wc -l < eqt.manifest) - 1)) files"'

# Sign off both outlines, each at the 144 MHz rating and at the 160 MHz grade; SIGNOFF_ARGS may add --record or --release
signoff:
	@$(MAKE) --no-print-directory OUTLINE=standard BUILD_DIR=build/eqt ECO_BASE_DIR=build/eqt ECO_BUILD_DIR=build/eco/eqt signoff-outline
	@$(MAKE) --no-print-directory OUTLINE=compact BUILD_DIR=build/eqt_compact ECO_BASE_DIR=build/eqt_compact \
	    ECO_BUILD_DIR=build/eco/eqt_compact signoff-outline

# Sign off the outline that OUTLINE names at both grades
signoff-outline: signoff-base signoff-160

# Each outline has a configuration for each grade and one for its ECO proof
SIGNOFF_CONFIG = signoff/$(OUTLINE_NAME).toml
SIGNOFF_CONFIG_160 = signoff/$(OUTLINE_NAME)_160.toml
SIGNOFF_CONFIG_KEEP = signoff/$(OUTLINE_NAME)_keep.toml

SIGNOFF_INPUTS = $(wildcard signoff/*.toml signoff/pending tb/pending tb/*.sv tb/*.f tb/cells/*.v tb/mbist/*.sv) scripts/signoff_checks.sh \
    $(wildcard scripts/gray_report.tcl scripts/clock_report.tcl scripts/utilization.tcl scripts/layout_checks.tcl \
        scripts/scan_shift_check.py scripts/check_reset_x.sh scripts/layout_reports.sh scripts/reset_tree_report.tcl \
        scripts/scan_chain_report.tcl scripts/worst_paths.tcl scripts/scan_en_report.tcl scripts/capture_report.tcl \
        scripts/spare_map.tcl scripts/power_breakdown.py)

# Run the whole sign-off of the base, then the project's own layout checks
signoff-base: gds views equiv-final
	@$(STAGE) $(BUILD_DIR)/checks/signoff.stamp --name signoff --log $(BUILD_DIR)/checks/signoff_checks.log \
	    --inputs $(FINAL_VIEWS) $(FINAL_GDS) $(NETLIST) $(VIEW_CORNERS:%=$(VIEWS_DIR)/eqt.%.spef) $(DESIGN_JSON) $(RTL_FILES) \
	        $(CONSTRAINTS) $(SIGNOFF_INPUTS) \
	    --settings "tools=$(TOOL_VERSIONS)" "arguments=$(SIGNOFF_ARGS)" \
	    -- env PNR_RUN='$(PNR_RUN)' SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) BUILD_DIR=$(BUILD_DIR) scripts/signoff_checks.sh

# Run the whole sign-off of the base at the 160 MHz grade, then the project's own layout checks on the grade's constraints
signoff-160: gds views equiv-final
	@$(STAGE) $(BUILD_DIR)/checks_160/signoff.stamp --name signoff-160 --log $(BUILD_DIR)/checks_160/signoff_checks.log \
	    --inputs $(FINAL_VIEWS) $(FINAL_GDS) $(NETLIST) $(VIEW_CORNERS:%=$(VIEWS_DIR)/eqt.%.spef) design_160.json $(RTL_FILES) \
	        $(CONSTRAINTS) $(SIGNOFF_INPUTS) \
	    --settings "tools=$(TOOL_VERSIONS)" "arguments=$(SIGNOFF_ARGS)" \
	    -- env PNR_RUN='$(PNR_RUN)' SIGNOFF_CONFIG=$(SIGNOFF_CONFIG_160) BUILD_DIR=$(BUILD_DIR) \
	        SIGNOFF_CHECKS_DIR=$(BUILD_DIR)/checks_160 scripts/signoff_checks.sh

# Sign off the ECO build of the function-keeping patch with its frozen base layers, then its own layout checks,
# the changed paths and the masks
ECO_FINAL_VIEWS = $(addprefix $(ECO_BUILD_DIR)/final/eqt.,odb def v gds)
eco-signoff: eco-build eco-equiv eco-masks
	@$(STAGE) $(ECO_BUILD_DIR)/checks/signoff.stamp --name eco-signoff --log $(ECO_BUILD_DIR)/checks/signoff_checks.log \
	    --inputs $(ECO_FINAL_VIEWS) $(FINAL_DIR)/eqt.def $(NETLIST) $(VIEW_CORNERS:%=$(ECO_BUILD_DIR)/views/eqt.%.spef) \
	        $(ECO_PATCH) $(RTL_FILES) $(ECO_MASKS) $(ECO_BUILD_DIR)/eco_metal/eqt.eco_metal.slack.rpt \
	        $(CONSTRAINTS) $(SIGNOFF_INPUTS) \
	    --settings "tools=$(TOOL_VERSIONS)" "arguments=$(SIGNOFF_ARGS)" \
	    -- env PNR_RUN='$(PNR_RUN)' SIGNOFF_CONFIG=$(SIGNOFF_CONFIG_KEEP) BUILD_DIR=$(ECO_BUILD_DIR) scripts/signoff_checks.sh

# Write the layout reports of the final layout: clocks, Gray buses, reset and scan_en trees, scan chains, worst paths,
# the paths between trees in scan capture, and the spare cell map
REPORT_NAMES = clock gray reset_tree scan_chains worst_paths scan_en capture spares
reports: gds views
	@$(STAGE) $(REPORTS_DIR)/reports.stamp --name reports --log $(REPORTS_DIR)/reports.log \
	    --inputs $(FINAL_VIEWS) $(VIEW_CORNERS:%=$(VIEWS_DIR)/eqt.%.spef) $(FLOW_SETUP) $(PNR_INPUTS) flow/lib/scan.tcl $(CONSTRAINTS) \
	        scripts/layout_reports.sh scripts/layout_checks.tcl scripts/clock_report.tcl scripts/gray_report.tcl \
	        scripts/reset_tree_report.tcl scripts/scan_chain_report.tcl scripts/worst_paths.tcl scripts/scan_en_report.tcl \
	        scripts/capture_report.tcl scripts/spare_map.tcl \
	    --settings "tools=$(TOOL_VERSIONS)" --outputs $(REPORT_NAMES:%=$(REPORTS_DIR)/eqt.%.rpt) \
	    -- env PNR_RUN='$(PNR_RUN)' BUILD_DIR=$(BUILD_DIR) REPORTS_DIR=$(REPORTS_DIR) scripts/layout_reports.sh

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

include verify.mk
