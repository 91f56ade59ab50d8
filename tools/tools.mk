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

# Patch logic of a functional ECO, synthesized on its own: top, SDC, netlist, sources
PATCH_SYNTH_COMMAND = $(SYNTH_EXE) --top $(1) --sdc $(2) -o $(3) --threads $(THREADS) --same-polarity \
                      $(foreach library,$(PATCH_LIBS),--lib $(library)) $(foreach pattern,$(DONT_USE),--dont-use '$(pattern)') $(4)

# Patch logic of a metal-only ECO, from the spare masters alone: top, SDC,
# netlist, sources
SPARE_SYNTH_COMMAND = $(SYNTH_EXE) --top $(1) --sdc $(2) -o $(3) --threads $(THREADS) --same-polarity \
                      $(foreach library,$(SPARE_LIBS),--lib $(library)) $(foreach cell,$(SPARE_DONT_USE),--dont-use $(cell)) $(4)

# Layout tool for every stage of the flow
FLOW_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE)
PNR_COMMAND    = $(PNR_EXE) -no_init -threads $(THREADS) -exit
