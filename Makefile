# ============================================================================
# Makefile   build of cedrela_fg
# ============================================================================

include tools/tools.mk

TOP       := cedrela_fg
THREADS   ?= 8
BUILD     := build
STAMPS    := $(BUILD)/stamps
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FILES := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan place flow-checks picture check-floorplan check-floorplan-case early equivalence ci-flow clean FORCE
all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes. Each stamp holds a
# hash of the input files and settings, and is rewritten only when it differs.
define stamp
$(STAMPS)/$(1).hash: FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) || echo missing; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS       := L R SL
SRAM_MASTERS  := fakeram_256x128 fakeram_256x64

# Slow corner, every threshold; the macros' views last, as the first library sets the units
SYNTH_LIBS = $(foreach vt,$(VT_TAGS),$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)) \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
             $(foreach m,$(SRAM_MASTERS),$(LIB_DIR)/$(m).lib)
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)

# Scan flops go in after the floorplan; DFFHQx4 has no scan twin
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

$(eval $(call stamp,synth,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES),$(TOP) $(RTL_FILES) $(SYNTH_LIBS) $(DONT_USE) $(shell $(SYNTH_EXE) --version)))

# Synthesis reads a copy of the RTL, which the equivalence check reads too
SYNTH_RTL := $(addprefix $(SYNTH_DIR)/,$(RTL_FILES))

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or empty"; exit 1; }
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	cp --parents $(RTL_FILES) $(SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(SYNTH_RTL)" SYNTH_SDC=constraints/flow.sdc SYNTH_OUT_DIR=$(SYNTH_DIR) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^registers|^area" $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

FLOW_WORK    := $(CURDIR)/$(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/$(TOP)/base
FLOORPLAN_SCRIPTS := $(addprefix flow/,outline.tcl geometry.tcl pins.tcl scan_swap.tcl macros.tcl taps.tcl pdn.tcl)
PLACE_SCRIPTS     := flow/scan_stitch.tcl
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) NUM_CORES=$(THREADS) $(FLOW_TOOL_ARGS) DONT_USE_CELLS="$(DONT_USE)" \
       SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST)

$(eval $(call stamp,floorplan,$(SYNTH_NETLIST) flow/config.mk $(FLOORPLAN_SCRIPTS) $(SDC_FILES),$(shell $(PNR_EXE) -version 2>&1 | tail -1)))
$(eval $(call stamp,place,$(STAMPS)/floorplan.hash flow/config.mk $(PLACE_SCRIPTS),))

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
$(FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash | $(SYNTH_NETLIST)
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) && mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	ODB=$(FLOW_RESULTS)/2_floorplan.odb DEF=$(FLOW_RESULTS)/2_floorplan.def $(PNR_COMMAND) flow/export_def.tcl

place: $(FLOW_RESULTS)/3_place.def
$(FLOW_RESULTS)/3_place.def: $(STAMPS)/place.hash $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-place
	ODB=$(FLOW_RESULTS)/3_place.odb DEF=$@ $(PNR_COMMAND) flow/export_def.tcl
	$(MAKE) --no-print-directory picture

# Each mode's constraints, the macros and the supplies are checked on the
# placed design, and the setup timing of each mode is reported by unit
MODES := flow func shift mbist
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/base

flow-checks: $(FLOW_RESULTS)/3_place.def
	for mode in $(MODES); do \
	  MODE=$$mode SDC=constraints/$$mode.sdc ODB=$(FLOW_RESULTS)/3_place.odb REPORT_DIR=$(FLOW_REPORTS) \
	  SLOW_LIBS="$(SYNTH_LIBS)" $(PNR_COMMAND) flow/stage_checks.tcl > $(FLOW_LOGS)/checks_$$mode.log 2>&1 \
	    || { grep -E "^NOTE|^FAIL|Error" $(FLOW_LOGS)/checks_$$mode.log; exit 1; }; \
	  grep -E "^Timing|^Cells|^NOTE" $(FLOW_LOGS)/checks_$$mode.log; \
	done

picture:
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_RESULTS)/3_place.def PNG=$(FLOW_WORK)/placement.png \
	  $(VIEW_EXE) -no_init -exit flow/picture.tcl > $(FLOW_WORK)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The floorplan check reads the flow's own settings, as the flow sees them
CHECK_SETTINGS := CORE_START_UTIL CORE_ASPECT MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y WAY_CHANNEL_MIN \
                  SCAN_CHAINS MAX_ROUTING_LAYER
CHECK_ENV = $(FLOW_WORK)/check_settings.sh
CHECK_RUN = . $(CHECK_ENV) && PLACED_ODB=$(FLOW_RESULTS)/3_place.odb FLOORPLAN_DEF=$(FLOW_RESULTS)/2_floorplan.def \
            $(PNR_COMMAND) scripts/check_floorplan.tcl

$(CHECK_ENV): $(STAMPS)/place.hash
	$(ORFS) $(addprefix print-,$(CHECK_SETTINGS)) | sed -n 's/^\([A-Z_0-9]*\): \(.*\)$$/export \1="\2"/p' > $@

check-floorplan: $(FLOW_RESULTS)/3_place.def $(CHECK_ENV)
	$(CHECK_RUN) > $(FLOW_LOGS)/check_floorplan.log 2>&1; status=$$?; \
	  grep -vE "^(read|generated-by|\[INFO)" $(FLOW_LOGS)/check_floorplan.log; exit $$status

# A broken copy of the placed design must fail the same check
check-floorplan-case: $(FLOW_RESULTS)/3_place.def $(CHECK_ENV)
	export CHECK_CASE=tests/cases/floorplan_broken.tcl; $(CHECK_RUN) > $(FLOW_LOGS)/check_floorplan_case.log 2>&1; status=$$?; \
	  grep -E "^(Applying|FAIL|Floorplan check)" $(FLOW_LOGS)/check_floorplan_case.log; \
	  if [ $$status -eq 0 ]; then echo "the broken case passed the floorplan check"; exit 1; fi; \
	  grep -q "^Floorplan check: " $(FLOW_LOGS)/check_floorplan_case.log

early: $(FLOW_RESULTS)/3_place.def
	$(SIGNOFF_EXE) run signoff/$(TOP).toml --early $(FLOW_RESULTS)/3_place.def

include tools/equivalence.mk

ci-flow: place flow-checks check-floorplan check-floorplan-case early equivalence

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow/results $(BUILD)/flow/logs $(BUILD)/flow/reports $(BUILD)/flow/objects \
	       $(BUILD)/equivalence $(STAMPS)
