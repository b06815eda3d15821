# Team tools: synthesis, place and route, simulation and equivalence

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Synthesis: the script takes key=value words
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_INPUTS = $(SYNTH_SCRIPT)
synth_command = $(SYNTH_TOOL) $(SYNTH_SCRIPT) lanes=$(LANES) threads=$(THREADS) sdc=$(SYNTH_SDC) sources=$(1) out=$(2)

# Place and route: OpenROAD scripts, one session a stage, with the tool's own settings
PNR_HOOKS = tools/pnr_hooks.tcl
PNR_INPUTS = $(PNR_HOOKS)
PNR_RUN = env PNR_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# Simulation and equivalence
SIM_RUN = env SIM_TOOL=$(SIM_TOOL) tools/sim.sh
sim_command = $(SIM_RUN) --list $(1) --top $(2) --seed $(3) $(4)
EQUIV_RUN = $(EQUIV_TOOL)

# Equivalence of a netlist or layout database against the RTL that synthesis read
EQUIV_BUDGET ?= 1200
equiv_command = SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) PNR_RUN='$(PNR_RUN)' tools/equiv.sh \
    sources=$(SYNTH_DIR)/sources.f hints=$(SYNTH_DIR)/stages lanes=$(LANES) threads=$(THREADS) \
    budget=$(EQUIV_BUDGET) netlist=$(1) out=$(2)

# Versions, so that a new tool release redoes the stages
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)|$(shell $(PNR_TOOL) -version 2>/dev/null | head -1)
