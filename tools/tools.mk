# Team tools: synthesis, place and route, simulation and equivalence

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Synthesis: the script takes key=value words
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_INPUTS = $(SYNTH_SCRIPT)
synth_command = $(SYNTH_TOOL) $(SYNTH_SCRIPT) lanes=$(LANES) threads=$(THREADS) sources=$(1) out=$(2)

# Place and route: OpenROAD scripts, one session a stage
PNR_RUN = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# Simulation and equivalence
SIM_RUN = $(SIM_TOOL) sim
EQUIV_RUN = $(EQUIV_TOOL)

# Versions, so that a new tool release redoes the stages
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)|$(shell $(PNR_TOOL) -version 2>/dev/null | head -1)
