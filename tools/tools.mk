# ============================================================================
# tools.mk : synthesis, layout and simulation tool commands
# ============================================================================

THREADS ?= 8

# Synthesis
SYNTH_TOOL    := gatesyn
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)
SYNTH_RUN      = $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl

# Place and route, an OpenROAD command line
PNR_TOOL      := laypnr
PNR_VERSION   := $(shell $(PNR_TOOL) -version 2>/dev/null | head -1)
PNR_RUN        = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit
PNR_HOOKS      = $(TOOLS_DIR)/hooks

# Simulation and equivalence
SIM_TOOL      := poppy
EQUIV_TOOL    := eqcheck
