# ============================================================================
# tools.mk   tool names and their command lines
# ============================================================================

SYNTH_EXE   ?= gatesyn
PNR_EXE     ?= /usr/local/bin/laypnr
EQCHECK_EXE ?= eqcheck
VIEW_EXE    ?= openroad
SIGNOFF_EXE ?= signoff

# Synthesis
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_COMMAND  = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Layout tool for every stage of the flow
FLOW_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE)
PNR_COMMAND    = $(PNR_EXE) -no_init -threads $(THREADS) -exit
