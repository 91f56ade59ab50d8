# ============================================================================
# Makefile   build of cedrela_fg
# ============================================================================

include tools/tools.mk

TOP       := cedrela_fg
THREADS   ?= 8
GRADE     ?= base
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

# ----------------------------------------------------------------------------
# Grades and releases
# ----------------------------------------------------------------------------

# Two grades of one function: the base grade (941 ps) and the full-rate
# grade (840 ps), each with its own constraints and sign-off level. From
# release 1.4 each grade is a layout of its own with spare cells, the
# base-layer database, and the release's RTL change is a metal-only ECO on
# it. From release 1.5 each grade is again a layout of its own from the
# release's RTL, with the spare plan of release 1.4 and every spare free.
# RELEASE = 1.2 (base grade), 1.3 (full-rate grade), 1.4 and 1.5 (both)
# rebuild the earlier layouts in build folders of their own.
RELEASE ?= 1.6

# Releases 1.2 to 1.5 are rebuilt with the constraints they were laid out
# with, kept in constraints/release_1_5
SDC_ROOT := $(if $(filter 1.6,$(RELEASE)),constraints,constraints/release_1_5)

ifeq ($(GRADE),base)
LEVEL       := $(TOP)
SDC_DIR     := $(SDC_ROOT)
else ifeq ($(GRADE),full_rate)
LEVEL       := $(TOP)_full_rate
SDC_DIR     := $(SDC_ROOT)/full_rate
else
$(error GRADE must be base or full_rate, not $(GRADE))
endif

ifneq ($(filter 1.5 1.6,$(RELEASE)),)
BUILD         := build/$(GRADE)_$(subst .,_,$(RELEASE))
FLOW_SDC_FILE := $(if $(filter base,$(GRADE)),$(SDC_ROOT)/eco.sdc,$(SDC_DIR)/flow.sdc)
SPARE_CELLS   := 1
else ifeq ($(RELEASE),1.4)
BUILD         := build/$(GRADE)
FLOW_SDC_FILE := $(if $(filter base,$(GRADE)),$(SDC_ROOT)/eco.sdc,$(SDC_DIR)/flow.sdc)
SPARE_CELLS   := 1
else ifeq ($(RELEASE)-$(GRADE),1.2-base)
BUILD         := build/release_1_2
FLOW_SDC_FILE := $(SDC_ROOT)/flow.sdc
else ifeq ($(RELEASE)-$(GRADE),1.3-full_rate)
BUILD         := build/release_1_3
FLOW_SDC_FILE := $(SDC_ROOT)/full_rate/flow.sdc
else
$(error RELEASE $(RELEASE) has no $(GRADE) grade: 1.2 is base, 1.3 full_rate, 1.4, 1.5 and 1.6 both)
endif
STAMPS      := $(BUILD)/stamps
DESIGN_JSON := $(if $(filter base,$(GRADE)),design.json,design_$(GRADE).json)

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FILES := $(sort $(wildcard constraints/*.sdc $(SDC_ROOT)/*.sdc $(SDC_DIR)/*.sdc))

.PHONY: ci ci-grade ci-function signoff signoff-grade handoff handoff-commit layout-picture floorplan-picture
.PHONY: all synth floorplan place cts grt route final eco views bump-sources layout flow-checks picture check-floorplan check-floorplan-case early equivalence ci-flow clean FORCE
.PHONY: synth-1-1 release-1-1 fingerprint-case rtl-patch eco-patch eco-1-2 eco-toml eco-picture
.PHONY: synth-1-3 release-def release-1-2 release-1-3 release-1-4 release-1-5 releases
all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes. Each stamp holds a
# hash of the input files and settings, and is rewritten only when it differs.
# The inputs are prerequisites too, so that an earlier stage's stamp or
# product is brought up to date before it is hashed.
define stamp
$(STAMPS)/$(1).hash: FORCE $(2)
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

# Delay cells, barred by DONT_USE, that hold repair alone may use
HOLD_CELLS = HB*xp67_ASAP7_75t_R

SYNTH_SETTINGS = $(TOP) $(RTL_FILES) $(SYNTH_LIBS) $(DONT_USE) $(shell $(SYNTH_EXE) --version)

# Earlier RTL is a copy of rtl/ with the committed RTL differences reversed,
# newest first: release 1.5 before the release 1.6 change, release 1.4
# before the release 1.5 change, release 1.3 (the same RTL as release 1.2)
# before the release 1.4 change, and release 1.1 before the release 1.2
# change
RTL_1_6_PATCH   := eco/rtl_1_6.patch
RTL_1_5_PATCH   := eco/rtl_1_5.patch
RTL_1_4_PATCH   := eco/rtl_1_4.patch
RTL_PATCH       := eco/rtl_1_2.patch
RTL_1_5_REVERSE := $(wildcard $(RTL_1_6_PATCH))
RTL_1_4_REVERSE := $(RTL_1_5_REVERSE) $(wildcard $(RTL_1_5_PATCH))
RTL_1_3_REVERSE := $(RTL_1_4_REVERSE) $(wildcard $(RTL_1_4_PATCH))
RTL_1_1_REVERSE := $(RTL_1_3_REVERSE) $(RTL_PATCH)

# Synthesis of a copy of the RTL in a folder of its own: folder, differences
# to reverse, SDC. The equivalence checks read the same copy.
define synthesize
@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or empty"; exit 1; }
rm -rf $(1) && mkdir -p $(1)
cp --parents $(RTL_FILES) $(1)
for difference in $(2); do patch -R -s -p1 -d $(1) < $$difference || exit 1; done
SYNTH_TOP=$(TOP) SYNTH_FILES="$(addprefix $(1)/,$(RTL_FILES))" SYNTH_SDC=$(3) SYNTH_OUT_DIR=$(1) \
SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) \
  $(SYNTH_COMMAND) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
@grep -E "FLOW-040|^cells|^registers|^area" $(1)/synth.log
endef

# The release's own RTL: rtl/ in release 1.6, the release 1.5 and 1.4 RTL
# in those releases, the release 1.3 RTL before
SYNTH_REVERSE := $(if $(filter 1.6,$(RELEASE)),,$(if $(filter 1.5,$(RELEASE)),$(RTL_1_5_REVERSE),$(if $(filter 1.4,$(RELEASE)),$(RTL_1_4_REVERSE),$(RTL_1_3_REVERSE))))
SYNTH_SDC     := $(if $(filter 1.2,$(RELEASE)),$(SDC_ROOT)/flow.sdc,$(FLOW_SDC_FILE))
SYNTH_RTL     := $(addprefix $(SYNTH_DIR)/,$(RTL_FILES))
$(eval $(call stamp,synth,$(RTL_FILES) $(SYNTH_REVERSE) $(SYNTH_SCRIPT) $(SDC_FILES),$(SYNTH_SETTINGS) $(SYNTH_SDC)))

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_REVERSE),$(SYNTH_SDC))

# Release 1.1, on which the release 1.2 ECO is made
BASE_DIR     := $(BUILD)/synth_1_1
BASE_NETLIST := $(BASE_DIR)/$(TOP).v
$(eval $(call stamp,synth_1_1,$(RTL_FILES) $(RTL_1_1_REVERSE) $(SYNTH_SCRIPT) $(SDC_FILES),$(SYNTH_SETTINGS)))

synth-1-1: $(BASE_NETLIST)
$(BASE_NETLIST): $(STAMPS)/synth_1_1.hash
	$(call synthesize,$(BASE_DIR),$(RTL_1_1_REVERSE),$(SDC_ROOT)/flow.sdc)

# Release 1.3 RTL, from which the release 1.4 base-layer databases are laid out
SPARE_BASE_DIR     := $(BUILD)/synth_1_3
SPARE_BASE_NETLIST := $(SPARE_BASE_DIR)/$(TOP).v
$(eval $(call stamp,synth_1_3,$(RTL_FILES) $(RTL_1_3_REVERSE) $(SYNTH_SCRIPT) $(SDC_FILES),$(SYNTH_SETTINGS) $(FLOW_SDC_FILE)))

synth-1-3: $(SPARE_BASE_NETLIST)
$(SPARE_BASE_NETLIST): $(STAMPS)/synth_1_3.hash
	$(call synthesize,$(SPARE_BASE_DIR),$(RTL_1_3_REVERSE),$(FLOW_SDC_FILE))

# The RTL differences, regenerated from the history when the RTL changes
rtl-patch:
	{ echo "Generated by 'make rtl-patch' (git diff of rtl/ from release 1.1, commit ff973c1, to release 1.2, commit 8b94be4)."; \
	  echo "The release 1.1 layout is rebuilt from the release 1.3 RTL with this difference reversed."; echo; \
	  git diff ff973c1 8b94be4 -- rtl/; } > $(RTL_PATCH)
	{ echo "Generated by 'make rtl-patch' (git diff of rtl/ from release 1.3, commit 3865a90, to release 1.4, commit c53ee93)."; \
	  echo "The release 1.4 base-layer databases and the release 1.2 and 1.3 layouts are rebuilt from the release 1.4 RTL with this difference reversed."; echo; \
	  git diff 3865a90 c53ee93 -- rtl/; } > $(RTL_1_4_PATCH)
	{ echo "Generated by 'make rtl-patch' (git diff of rtl/ from release 1.4, commit c53ee93, to release 1.5, commit 704ddf8)."; \
	  echo "The release 1.4 and earlier layouts are rebuilt from the release 1.5 RTL with this difference reversed."; echo; \
	  git diff c53ee93 704ddf8 -- rtl/; } > $(RTL_1_5_PATCH)
	{ echo "Generated by 'make rtl-patch' (git diff of rtl/ from release 1.5, commit 704ddf8)."; \
	  echo "The earlier releases are rebuilt from rtl/ with this difference reversed."; echo; \
	  git diff 704ddf8 -- rtl/; } > $(RTL_1_6_PATCH)

# The layout starts from the netlist of the release it rebuilds
ifeq ($(RELEASE),1.2)
LAYOUT_SYNTH := $(BASE_DIR)
else ifneq ($(filter 1.3 1.5 1.6,$(RELEASE)),)
LAYOUT_SYNTH := $(SYNTH_DIR)
else
LAYOUT_SYNTH := $(SPARE_BASE_DIR)
endif
LAYOUT_NETLIST := $(LAYOUT_SYNTH)/$(TOP).v
LAYOUT_RTL     := $(addprefix $(LAYOUT_SYNTH)/,$(RTL_FILES))

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

FLOW_WORK    := $(CURDIR)/$(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/$(TOP)/base
FLOORPLAN_SCRIPTS := $(addprefix flow/,outline.tcl geometry.tcl pins.tcl scan_swap.tcl macros.tcl taps.tcl spares.tcl pdn.tcl)
PLACE_SCRIPTS     := flow/scan_stitch.tcl flow/port_buffers.tcl
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) NUM_CORES=$(THREADS) $(FLOW_TOOL_ARGS) DONT_USE_CELLS="$(DONT_USE)" HOLD_CELLS="$(HOLD_CELLS)" \
       SYNTH_NETLIST_FILES=$(CURDIR)/$(LAYOUT_NETLIST) $(ORFS_GRADE_ARGS)
ORFS_GRADE_ARGS := SDC_FILE=$(CURDIR)/$(FLOW_SDC_FILE) FLOW_SDC=$(CURDIR)/$(FLOW_SDC_FILE) \
                   $(if $(SPARE_CELLS),SPARE_CELLS=1) $(if $(filter 1.6,$(RELEASE)),PORT_BUFFERS_AT_PINS=1)

$(eval $(call stamp,floorplan,$(LAYOUT_NETLIST) flow/config.mk $(FLOORPLAN_SCRIPTS) $(SDC_FILES),$(shell $(PNR_EXE) -version 2>&1 | tail -1) $(ORFS_GRADE_ARGS)))
$(eval $(call stamp,place,$(STAMPS)/floorplan.hash flow/config.mk $(PLACE_SCRIPTS),))

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
$(FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash | $(LAYOUT_NETLIST)
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) && mkdir -p $(FLOW_RESULTS)
	cp $(LAYOUT_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC_FILE) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	ODB=$(FLOW_RESULTS)/2_floorplan.odb DEF=$(FLOW_RESULTS)/2_floorplan.def $(PNR_COMMAND) flow/export_def.tcl

place: $(FLOW_RESULTS)/3_place.def
$(FLOW_RESULTS)/3_place.def: $(STAMPS)/place.hash $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-place
	ODB=$(FLOW_RESULTS)/3_place.odb DEF=$@ $(PNR_COMMAND) flow/export_def.tcl
	$(MAKE) --no-print-directory picture

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

CTS_SCRIPTS   := $(addprefix flow/,cts_prepare.tcl cts_repair.tcl scan_leaf_order.tcl)
ROUTE_SCRIPTS := flow/grt_repair.tcl
FINAL_SCRIPTS := flow/final_layers.tcl

# Fast corner libraries, in the order of the slow ones
FAST_LIBS = $(subst _SS_,_FF_,$(SYNTH_LIBS))

# Figures of a stage at both corners: stage, mode, wire model, database
stage_figures = STAGE=$(1) MODE=$(2) WIRES=$(3) ODB=$(4) SDC=$(SDC_DIR)/$(2).sdc \
                SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
                $(PNR_COMMAND) flow/stage_figures.tcl > $(FLOW_LOGS)/figures_$(1)_$(2).log 2>&1; \
                grep "^Figures" $(FLOW_LOGS)/figures_$(1)_$(2).log

$(eval $(call stamp,cts,$(STAMPS)/place.hash flow/config.mk $(CTS_SCRIPTS) $(SDC_FILES),$(HOLD_CELLS)))
$(eval $(call stamp,route,$(STAMPS)/cts.hash flow/config.mk $(ROUTE_SCRIPTS),))
$(eval $(call stamp,final,$(STAMPS)/route.hash flow/config.mk $(FINAL_SCRIPTS),))

cts: $(FLOW_RESULTS)/4_cts.odb
$(FLOW_RESULTS)/4_cts.odb: $(STAMPS)/cts.hash $(FLOW_RESULTS)/3_place.def
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_LOGS)/4_*
	$(ORFS) do-cts
	$(call stage_figures,cts,flow,placement,$(FLOW_RESULTS)/4_cts.odb)

# Global routing is judged on its own before detailed routing starts
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
$(FLOW_RESULTS)/5_1_grt.odb: $(STAMPS)/route.hash $(FLOW_RESULTS)/4_cts.odb
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_LOGS)/5_*
	$(ORFS) do-5_1_grt
	$(call stage_figures,grt,flow,global,$(FLOW_RESULTS)/5_1_grt.odb)
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF and GDS, with the timing of each mode on extracted wires
final: $(FLOW_RESULTS)/6_final.gds
$(FLOW_RESULTS)/6_final.gds: $(STAMPS)/final.hash $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/6_* $(FLOW_LOGS)/6_*
	$(ORFS) do-finish do-gds
	$(call stage_figures,final,func,extracted,$(FLOW_RESULTS)/6_final.odb)
	$(call stage_figures,final,shift,extracted,$(FLOW_RESULTS)/6_final.odb)
	$(call stage_figures,final,mbist,extracted,$(FLOW_RESULTS)/6_final.odb)

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# A repair on the routed database. Its result stands as a flow variant of its
# own, whose final report and GDS the flow then makes, and the sign-off files
# are copied from there.
ECO_DIR     := $(CURDIR)/$(BUILD)/eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/eco
ECO_LOGS    := $(FLOW_WORK)/logs/asap7/$(TOP)/eco
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN  ?= 14

$(eval $(call stamp,eco,$(STAMPS)/final.hash eco/eco.tcl $(SDC_FILES),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(HOLD_CELLS)))

eco: $(ECO_DIR)/$(TOP).gds
$(ECO_DIR)/$(TOP).gds: $(STAMPS)/eco.hash $(FLOW_RESULTS)/6_final.gds
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) && mkdir -p $(ECO_DIR) $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $(ECO_DIR)/$(TOP).* $(ECO_DIR)/eco.log $(ECO_DIR)/eco_route_drc.rpt $(ECO_DIR)/before.spef $(ECO_DIR)/after.spef
	ODB_IN=$(FLOW_RESULTS)/6_final.odb ODB_OUT=$(ECO_RESULTS)/6_1_fill.odb ECO_DIR=$(ECO_DIR) \
	FLOW_SDC=$(FLOW_SDC_FILE) SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(FAST_LIBS)" DONT_USE_CELLS="$(DONT_USE)" HOLD_CELLS="$(HOLD_CELLS)" \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) OR_SEED=42 \
	  $(PNR_COMMAND) eco/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@grep -E "^ECO" $(ECO_DIR)/eco.log
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/$(TOP).def
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/$(TOP).v
	cp $(ECO_RESULTS)/6_final.gds $@.new && mv $@.new $@
	$(call stage_figures,eco,func,extracted,$(ECO_RESULTS)/6_final.odb)
	$(call stage_figures,eco,shift,extracted,$(ECO_RESULTS)/6_final.odb)
	$(call stage_figures,eco,mbist,extracted,$(ECO_RESULTS)/6_final.odb)

# ----------------------------------------------------------------------------
# Release 1.1, the start of the release 1.2 ECO
# ----------------------------------------------------------------------------

# The rebuilt layout must equal the released one: cells, places, pins and
# routes against the fingerprint recorded from release 1.1
START_FINGERPRINT := eco/release_1_1.fingerprint

release-1-1: $(ECO_DIR)/fingerprint.ok
$(ECO_DIR)/fingerprint.ok: $(ECO_DIR)/$(TOP).gds $(START_FINGERPRINT) eco/fingerprint.py
	rm -f $@
	python3 eco/fingerprint.py $(ECO_DIR)/$(TOP).def --check $(START_FINGERPRINT)
	touch $@

# A copy of the layout with one cell moved must fail the same comparison
fingerprint-case: $(ECO_DIR)/$(TOP).gds
	sed -E '0,/\+ PLACED \( [0-9]+ /s/\+ PLACED \( ([0-9]+) /+ PLACED ( \1054 /' \
	  $(ECO_DIR)/$(TOP).def > $(ECO_DIR)/fingerprint_case.def
	if python3 eco/fingerprint.py $(ECO_DIR)/fingerprint_case.def --check $(START_FINGERPRINT); then \
	  echo "the moved cell passed the fingerprint"; exit 1; fi

# ----------------------------------------------------------------------------
# Release 1.2 functional ECO
# ----------------------------------------------------------------------------

# The patch joins the release 1.2 logic to the start database at named nets
# (eco/patch_1_2.map) and is proved against the golden netlist, the
# synthesis of the new RTL. ECO12_PATCH = copied takes the first method
# instead, which copies each changed endpoint's golden cone. Either patch is
# applied to the routed layout and finished as a flow variant of its own.
ECO12_DIR     := $(CURDIR)/$(BUILD)/eco_1_2
ECO12_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/eco_1_2
ECO12_LOGS    := $(FLOW_WORK)/logs/asap7/$(TOP)/eco_1_2
ECO12_SCRIPTS := eco/patch.py eco/rectify.py eco/netlist_dump.tcl eco/functional_eco.tcl
ECO12_LOGIC   := eco/fg_patch_1_2.sv eco/patch_1_2.map eco/patch_timing.tcl
ABC_EXE            ?= yosys-abc
ECO12_PATCH        ?= rectified
ECO12_PATCH_MARGIN ?= 20
ECO12_SETUP_MARGIN ?= 50
ECO_FILL_CLEARANCE ?= 3
ECO_LEAF_SINKS     ?= 4
ECO_LEFS = $(SYNTH_LEFS)
ECO_MACRO_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
PATCH_LIBS = $(filter-out %fakeram_256x128.lib %fakeram_256x64.lib,$(SYNTH_LIBS))

# The patch is derived once for each golden netlist and start layout
PATCH_DIR := $(CURDIR)/$(BUILD)/eco_1_2_patch

$(eval $(call stamp,eco_patch,$(STAMPS)/eco.hash $(SYNTH_NETLIST) eco/patch.py eco/rectify.py eco/netlist_dump.tcl $(ECO12_LOGIC) $(START_FINGERPRINT) $(SDC_FILES),$(SYNTH_LIBS) $(ECO12_PATCH) $(ECO12_PATCH_MARGIN)))

eco-patch: $(PATCH_DIR)/patch.tcl
$(PATCH_DIR)/patch.tcl: $(STAMPS)/eco_patch.hash $(ECO_DIR)/fingerprint.ok $(SYNTH_NETLIST)
	rm -rf $(PATCH_DIR) && mkdir -p $(PATCH_DIR)/proof
	LEFS="$(ECO_LEFS)" NETLIST=$(SYNTH_NETLIST) TOP=$(TOP) DUMP=$(PATCH_DIR)/golden.txt \
	  $(PNR_COMMAND) eco/netlist_dump.tcl > $(PATCH_DIR)/dump_golden.log 2>&1 || { tail -5 $(PATCH_DIR)/dump_golden.log; exit 1; }
	ODB=$(ECO_RESULTS)/6_final.odb DUMP=$(PATCH_DIR)/start.txt \
	  $(PNR_COMMAND) eco/netlist_dump.tcl > $(PATCH_DIR)/dump_start.log 2>&1 || { tail -5 $(PATCH_DIR)/dump_start.log; exit 1; }
ifeq ($(ECO12_PATCH),copied)
	/usr/bin/time -f "patch %e s" python3 eco/patch.py --golden $(PATCH_DIR)/golden.txt --start $(PATCH_DIR)/start.txt \
	  --lib $(SYNTH_LIBS) --lef $(ECO_MACRO_LEFS) --inserted 'scan_out*' --abc $(ABC_EXE) --work $(PATCH_DIR)/proof \
	  --tcl $@.new --summary $(PATCH_DIR)/patch.json > $(PATCH_DIR)/patch.log 2>&1 || { tail -5 $(PATCH_DIR)/patch.log; exit 1; }
else
	python3 eco/rectify.py --start $(PATCH_DIR)/start.txt --start-def $(ECO_DIR)/$(TOP).def --fingerprint $(START_FINGERPRINT) \
	  --map eco/patch_1_2.map --lib $(SYNTH_LIBS) --lef $(ECO_MACRO_LEFS) --ports $(PATCH_DIR)/ports.txt
	ODB=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/6_final_func.spef SDC=$(SDC_ROOT)/func.sdc SLOW_LIBS="$(SYNTH_LIBS)" \
	PORTS=$(PATCH_DIR)/ports.txt OUT=$(PATCH_DIR)/logic.sdc PATCH_MARGIN=$(ECO12_PATCH_MARGIN) \
	  $(PNR_COMMAND) eco/patch_timing.tcl > $(PATCH_DIR)/logic_timing.log 2>&1 || { tail -5 $(PATCH_DIR)/logic_timing.log; exit 1; }
	$(call PATCH_SYNTH_COMMAND,fg_patch_1_2,$(PATCH_DIR)/logic.sdc,$(PATCH_DIR)/logic.v,eco/fg_patch_1_2.sv) \
	  > $(PATCH_DIR)/logic_synth.log 2>&1 || { tail -5 $(PATCH_DIR)/logic_synth.log; exit 1; }
	LEFS="$(ECO_LEFS)" NETLIST=$(PATCH_DIR)/logic.v TOP=fg_patch_1_2 DUMP=$(PATCH_DIR)/logic.txt \
	  $(PNR_COMMAND) eco/netlist_dump.tcl > $(PATCH_DIR)/dump_logic.log 2>&1 || { tail -5 $(PATCH_DIR)/dump_logic.log; exit 1; }
	/usr/bin/time -f "patch %e s" python3 eco/rectify.py --golden $(PATCH_DIR)/golden.txt --start $(PATCH_DIR)/start.txt \
	  --start-def $(ECO_DIR)/$(TOP).def --fingerprint $(START_FINGERPRINT) --logic $(PATCH_DIR)/logic.txt --map eco/patch_1_2.map \
	  --lib $(SYNTH_LIBS) --lef $(ECO_MACRO_LEFS) --inserted 'scan_out*' --abc $(ABC_EXE) --work $(PATCH_DIR)/proof \
	  --tcl $@.new --summary $(PATCH_DIR)/patch.json > $(PATCH_DIR)/patch.log 2>&1 || { tail -5 $(PATCH_DIR)/patch.log; exit 1; }
endif
	@grep -E "^Patch|^patch" $(PATCH_DIR)/patch.log
	mv $@.new $@

$(eval $(call stamp,eco_1_2,$(STAMPS)/eco_patch.hash eco/functional_eco.tcl $(SDC_FILES),$(ECO12_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_FILL_CLEARANCE) $(ECO_LEAF_SINKS) $(HOLD_CELLS)))

eco-1-2: $(ECO12_DIR)/$(TOP).gds
$(ECO12_DIR)/$(TOP).gds: $(STAMPS)/eco_1_2.hash $(PATCH_DIR)/patch.tcl
	rm -rf $(ECO12_DIR) $(ECO12_RESULTS) $(ECO12_LOGS) && mkdir -p $(ECO12_DIR) $(ECO12_RESULTS) $(ECO12_LOGS)
	cp $(PATCH_DIR)/patch.json $(PATCH_DIR)/patch.tcl $(ECO12_DIR)/
	ODB_IN=$(ECO_RESULTS)/6_final.odb ODB_OUT=$(ECO12_RESULTS)/6_1_fill.odb ECO_DIR=$(ECO12_DIR) PATCH=$(ECO12_DIR)/patch.tcl \
	FLOW_SDC=$(SDC_ROOT)/eco.sdc SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(FAST_LIBS)" DONT_USE_CELLS="$(DONT_USE)" HOLD_CELLS="$(HOLD_CELLS)" \
	ECO_SETUP_MARGIN=$(ECO12_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_FILL_CLEARANCE=$(ECO_FILL_CLEARANCE) \
	ECO_LEAF_SINKS=$(ECO_LEAF_SINKS) SCAN_CHAINS=16 OR_SEED=42 \
	  /usr/bin/time -f "layout %e s" $(PNR_COMMAND) eco/functional_eco.tcl > $(ECO12_DIR)/eco.log 2>&1 || { tail -20 $(ECO12_DIR)/eco.log; exit 1; }
	@grep -E "^ECO (patch|sweep|placement|displacement|routing|summary|after|chain)|^layout" $(ECO12_DIR)/eco.log
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO12_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco_1_2 do-6_report do-gds
	cp $(ECO12_RESULTS)/6_final.def $(ECO12_DIR)/$(TOP).def
	cp $(ECO12_RESULTS)/6_final.v $(ECO12_DIR)/$(TOP).v
	cp $(ECO12_RESULTS)/6_final.gds $@.new && mv $@.new $@
	$(call stage_figures,eco_1_2,func,extracted,$(ECO12_RESULTS)/6_final.odb)
	$(call stage_figures,eco_1_2,shift,extracted,$(ECO12_RESULTS)/6_final.odb)
	$(call stage_figures,eco_1_2,mbist,extracted,$(ECO12_RESULTS)/6_final.odb)
	$(ECO_TOML_COMMAND) --out $(ECO12_DIR)/eco.toml
	@cmp -s $(ECO12_DIR)/eco.toml $(ECO_TOML) || echo "NOTE: $(ECO_TOML) differs from this ECO's; 'make eco-toml' writes it anew"

# The run record's picture of the cells that the ECO added and removed
eco-picture: $(ECO12_DIR)/$(TOP).gds
	$(PYTHON_EXE) eco/eco_picture.py --def $(ECO12_DIR)/$(TOP).def --start $(ECO_DIR)/$(TOP).def \
	  $(addprefix --lef ,$(CELL_LEFS)) --png $(ECO12_DIR)/eco_cells.png
	convert $(ECO12_DIR)/eco_cells.png -resize 900x -colors 32 -strip runs/r18_eco_cells.png

# Sign-off's frozen table and ECO goals, from the patch and the cells it removed
ECO_TOML := signoff/$(TOP).eco.toml
ECO_TOML_COMMAND = python3 eco/frozen_toml.py --patch $(ECO12_DIR)/patch.json --removed $(ECO12_DIR)/removed_cells.txt \
                   --start $(BUILD)/eco/$(TOP).def --start-dump $(PATCH_DIR)/start.txt

eco-toml: $(ECO12_DIR)/$(TOP).gds
	$(ECO_TOML_COMMAND) --out $(ECO_TOML)

# ----------------------------------------------------------------------------
# Release 1.4 metal-only ECO
# ----------------------------------------------------------------------------

# The release 1.4 walker change on the routed layout with spare cells. The
# patch logic (eco/fg_patch_1_4.sv) joins the start at the walker registers
# named in eco/patch_1_4.map, is synthesized from the spare masters alone and
# timed from the start, and every patch cell takes a free spare of its master
# near its pins. The patched start is proved equal to the synthesis of the new
# RTL. The stage only rewires and reroutes, and is finished as a flow variant
# of its own. ECO14_START names the routed start database; its DEF, SDC and
# functional SPEF lie beside it under the flow's names.
ECO14_START      ?= $(ECO_RESULTS)/6_final.odb
ECO14_START_DEF  ?= $(basename $(ECO14_START)).def
ECO14_START_SDC  ?= $(firstword $(wildcard $(basename $(ECO14_START)).sdc $(dir $(ECO14_START))6_1_fill.sdc))
ECO14_START_SPEF ?= $(basename $(ECO14_START))_func.spef
ECO14_SDC        ?= $(FLOW_SDC_FILE)
ECO14_PERIOD     := $(if $(filter base,$(GRADE)),941,840)
ECO14_PATCH_MARGIN ?= 20

# Spare kinds of every cluster, all LVT; every other cell is barred from the
# patch logic
SPARE_KINDS   := INVx1 INVx3 BUFx2 BUFx4 NAND2x1 NAND3x1 NOR2x1 NOR3x1 AND2x2 OR2x2 AO22x1 AOI21x1 AOI22x1 \
                 OAI21x1 OAI22x1 XOR2x1 XNOR2x1 SDFHx1
SPARE_MASTERS := $(addsuffix _ASAP7_75t_L,$(SPARE_KINDS))
SPARE_LIBS     = $(foreach library,$(PATCH_LIBS),$(if $(findstring _LVT_SS_,$(library)),$(library)))
SPARE_DONT_USE = $(filter-out $(SPARE_MASTERS),$(shell zcat -f $(SPARE_LIBS) | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p'))

# Golden netlist: the synthesis of rtl/, with the same script and settings
GOLDEN14 := $(SYNTH_NETLIST)

# The start must be the signed-off base-layer database, whose DEF SHA-256
# is recorded for each grade
BASE_LAYERS_SHA := eco/base_layers_$(GRADE).sha256
BASE_LAYERS_OK  := $(ECO_DIR)/base_layers.ok

base-layers: $(BASE_LAYERS_OK)
$(BASE_LAYERS_OK): $(ECO_DIR)/$(TOP).gds $(BASE_LAYERS_SHA)
	rm -f $@
	@echo "$$(cut -d' ' -f1 $(BASE_LAYERS_SHA))  $(ECO_DIR)/$(TOP).def" | sha256sum --check --status \
	  || { echo "FAIL base-layers: $(ECO_DIR)/$(TOP).def differs from $(BASE_LAYERS_SHA)"; exit 1; }
	@echo "Base-layer database of the $(GRADE) grade equals the signed-off DEF ($$(cut -c1-16 $(BASE_LAYERS_SHA))...)"
	touch $@

# Patch on spares and its proof. ECO14_POINTS = found (the default) finds
# each walker step's point on the start, a net whose value the new rule
# holds or forces (eco/find_points.py), and writes the map and logic for
# it; ECO14_POINTS = data takes the committed patch on every changed data
# pin of the steps instead.
ECO14_POINTS   ?= found
PATCH14_DIR    := $(CURDIR)/$(BUILD)/eco_1_4_patch
PATCH14_MAP    := $(if $(filter found,$(ECO14_POINTS)),$(PATCH14_DIR)/points.map,eco/patch_1_4.map)
PATCH14_LOGIC  := $(if $(filter found,$(ECO14_POINTS)),$(PATCH14_DIR)/points.sv,eco/fg_patch_1_4.sv)
# Inputs from the step before, which arrive early: their gates stand by
# their registers, the gates on a point by the point
ECO14_EARLY    := $(if $(filter found,$(ECO14_POINTS)),'hop_*','walk_*')
ECO14_SCRIPTS  := tools/tools.mk eco/find_points.py eco/spare_eco.py eco/rectify.py eco/patch.py eco/netlist_dump.tcl eco/patch_timing.tcl
ECO14_LOGIC    := eco/fg_patch_1_4.sv eco/patch_1_4.map
SPARE_ECO      = python3 eco/spare_eco.py --start $(PATCH14_DIR)/start.txt --lib $(SYNTH_LIBS) --lef $(ECO_MACRO_LEFS) \
                 --cell-lef $(CELL_LEFS)

$(eval $(call stamp,eco14_patch,$(GOLDEN14) $(STAMPS)/eco.hash $(ECO14_SCRIPTS) $(ECO14_LOGIC) $(SDC_FILES),$(SYNTH_LIBS) $(SPARE_MASTERS) $(ECO14_PERIOD) $(ECO14_PATCH_MARGIN) $(ECO14_POINTS) $(ECO14_EARLY)))

eco14-patch: $(PATCH14_DIR)/edits.tcl
$(PATCH14_DIR)/edits.tcl: $(STAMPS)/eco14_patch.hash $(GOLDEN14) $(BASE_LAYERS_OK)
	@test -s $(ECO14_START) || { echo "FAIL eco14-patch: no start database $(ECO14_START) (set ECO14_START)"; exit 1; }
	rm -rf $(PATCH14_DIR) && mkdir -p $(PATCH14_DIR)/proof
	LEFS="$(ECO_LEFS)" NETLIST=$(GOLDEN14) TOP=$(TOP) DUMP=$(PATCH14_DIR)/golden.txt \
	  $(PNR_COMMAND) eco/netlist_dump.tcl > $(PATCH14_DIR)/dump_golden.log 2>&1 || { tail -5 $(PATCH14_DIR)/dump_golden.log; exit 1; }
	ODB=$(ECO14_START) DUMP=$(PATCH14_DIR)/start.txt \
	  $(PNR_COMMAND) eco/netlist_dump.tcl > $(PATCH14_DIR)/dump_start.log 2>&1 || { tail -5 $(PATCH14_DIR)/dump_start.log; exit 1; }
ifeq ($(ECO14_POINTS),found)
	python3 eco/find_points.py --golden $(PATCH14_DIR)/golden.txt --start $(PATCH14_DIR)/start.txt --lib $(SYNTH_LIBS) \
	  --lef $(ECO_MACRO_LEFS) --map $(PATCH14_MAP) --logic $(PATCH14_LOGIC) > $(PATCH14_DIR)/points.log 2>&1 \
	  || { tail -5 $(PATCH14_DIR)/points.log; exit 1; }
	@grep "^Points" $(PATCH14_DIR)/points.log
endif
	$(SPARE_ECO) --map $(PATCH14_MAP) --ports $(PATCH14_DIR)/ports.txt
	ODB=$(ECO14_START) SPEF=$(ECO14_START_SPEF) SDC=$(SDC_DIR)/func.sdc SLOW_LIBS="$(SYNTH_LIBS)" \
	PORTS=$(PATCH14_DIR)/ports.txt OUT=$(PATCH14_DIR)/logic.sdc PATCH_MARGIN=$(ECO14_PATCH_MARGIN) PATCH_PERIOD=$(ECO14_PERIOD) \
	  $(PNR_COMMAND) eco/patch_timing.tcl > $(PATCH14_DIR)/logic_timing.log 2>&1 || { tail -5 $(PATCH14_DIR)/logic_timing.log; exit 1; }
	$(call SPARE_SYNTH_COMMAND,fg_patch_1_4,$(PATCH14_DIR)/logic.sdc,$(PATCH14_DIR)/logic.v,$(PATCH14_LOGIC)) \
	  > $(PATCH14_DIR)/logic_synth.log 2>&1 || { tail -5 $(PATCH14_DIR)/logic_synth.log; exit 1; }
	LEFS="$(ECO_LEFS)" NETLIST=$(PATCH14_DIR)/logic.v TOP=fg_patch_1_4 DUMP=$(PATCH14_DIR)/logic.txt \
	  $(PNR_COMMAND) eco/netlist_dump.tcl > $(PATCH14_DIR)/dump_logic.log 2>&1 || { tail -5 $(PATCH14_DIR)/dump_logic.log; exit 1; }
	/usr/bin/time -f "patch %e s" $(SPARE_ECO) --golden $(PATCH14_DIR)/golden.txt --logic $(PATCH14_DIR)/logic.txt \
	  --map $(PATCH14_MAP) --inserted 'scan_out*' --early $(ECO14_EARLY) --abc $(ABC_EXE) --work $(PATCH14_DIR)/proof \
	  --tcl $@.new --summary $(PATCH14_DIR)/patch.json > $(PATCH14_DIR)/patch.log 2>&1 || { tail -5 $(PATCH14_DIR)/patch.log; exit 1; }
	@grep -E "^Patch|^patch" $(PATCH14_DIR)/patch.log
	mv $@.new $@

# A map that takes one input of step 3 from the wrong place must fail the
# proof: the first condition bit from step 3's own register in the found
# points' map, position bit 56 from bit 57 in the data map
eco14-patch-case: $(PATCH14_DIR)/edits.tcl
ifeq ($(ECO14_POINTS),found)
	sed -E '0,/^input +hop_3_/s/^(input +hop_3_.*g_step\\\[)2(\\\])/\13\2/' $(PATCH14_MAP) > $(PATCH14_DIR)/wrong_bit.map
else
	sed -E 's#^(input +)walk_3_n\[47:62\]( +pin +)(.*)\{i\}(.*)$$#\1walk_3_n[47:55]\2\3{i}\4\n\1walk_3_n[56]\2\357\4\n\1walk_3_n[57:62]\2\3{i}\4#' \
	  $(PATCH14_MAP) > $(PATCH14_DIR)/wrong_bit.map
endif
	@cmp -s $(PATCH14_MAP) $(PATCH14_DIR)/wrong_bit.map && { echo "FAIL eco14-patch-case: the map was not changed"; exit 1; } || true
	@mkdir -p $(PATCH14_DIR)/wrong_bit
	@$(call expect_failure,eco14-patch-case,$(SPARE_ECO) --golden $(PATCH14_DIR)/golden.txt --logic $(PATCH14_DIR)/logic.txt \
	  --map $(PATCH14_DIR)/wrong_bit.map --inserted 'scan_out*' --abc $(ABC_EXE) --work $(PATCH14_DIR)/wrong_bit \
	  --tcl $(PATCH14_DIR)/wrong_bit/edits.tcl --summary $(PATCH14_DIR)/wrong_bit/patch.json,$(PATCH14_DIR)/wrong_bit.log,differs from the golden netlist)

# Metal-only stage on the routed start, finished as a flow variant
ECO14_DIR     := $(CURDIR)/$(BUILD)/eco_1_4
ECO14_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/eco_1_4
ECO14_LOGS    := $(FLOW_WORK)/logs/asap7/$(TOP)/eco_1_4

$(eval $(call stamp,eco_1_4,$(STAMPS)/eco14_patch.hash eco/metal_eco.tcl $(ECO14_START_SDC) $(SDC_FILES),$(ECO14_SDC)))

eco-1-4: $(ECO14_DIR)/$(TOP).gds
$(ECO14_DIR)/$(TOP).gds: $(STAMPS)/eco_1_4.hash $(PATCH14_DIR)/edits.tcl
	rm -rf $(ECO14_DIR) $(ECO14_RESULTS) $(ECO14_LOGS) && mkdir -p $(ECO14_DIR) $(ECO14_RESULTS) $(ECO14_LOGS)
	cp $(PATCH14_DIR)/patch.json $(PATCH14_DIR)/edits.tcl $(ECO14_DIR)/
	ODB_IN=$(ECO14_START) ODB_OUT=$(ECO14_RESULTS)/6_1_fill.odb ECO_DIR=$(ECO14_DIR) EDITS=$(ECO14_DIR)/edits.tcl \
	FLOW_SDC=$(ECO14_SDC) SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(FAST_LIBS)" OR_SEED=42 \
	  /usr/bin/time -f "layout %e s" $(PNR_COMMAND) eco/metal_eco.tcl > $(ECO14_DIR)/eco.log 2>&1 || { tail -20 $(ECO14_DIR)/eco.log; exit 1; }
	@grep -E "^ECO|^layout" $(ECO14_DIR)/eco.log
	cp $(ECO14_START_SDC) $(ECO14_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco_1_4 do-6_report do-gds
	cp $(ECO14_RESULTS)/6_final.def $(ECO14_DIR)/$(TOP).def
	cp $(ECO14_RESULTS)/6_final.v $(ECO14_DIR)/$(TOP).v
	cp $(ECO14_RESULTS)/6_final.gds $@.new && mv $@.new $@
	$(call stage_figures,eco_1_4,func,extracted,$(ECO14_RESULTS)/6_final.odb)
	$(call stage_figures,eco_1_4,shift,extracted,$(ECO14_RESULTS)/6_final.odb)
	$(call stage_figures,eco_1_4,mbist,extracted,$(ECO14_RESULTS)/6_final.odb)

# Spares taken and left, from the final DEF against the start's
spare-usage: $(ECO14_DIR)/$(TOP).gds
	python3 eco/spare_usage.py --def $(ECO14_DIR)/$(TOP).def --start $(ECO14_START_DEF) --lef $(CELL_LEFS) \
	  --out $(ECO14_DIR)/spare_usage.txt
	@cat $(ECO14_DIR)/spare_usage.txt

# The run record's picture of the spare clusters and the spares used
spare-picture: $(ECO14_DIR)/$(TOP).gds
	$(PYTHON_EXE) eco/spare_picture.py --def $(ECO14_DIR)/$(TOP).def --start $(ECO14_START_DEF) \
	  $(addprefix --lef ,$(CELL_LEFS)) --png $(ECO14_DIR)/spares.png
	convert $(ECO14_DIR)/spares.png -resize 900x -colors 32 -strip runs/r21_spares_$(GRADE).png

# A used spare with a floating input must fail the report
spare-usage-case:
	@mkdir -p $(ECO14_DIR)
	@$(call expect_failure,spare-usage-case,python3 eco/spare_usage.py --def tests/cases/spare_floating_input.def \
	  --start tests/cases/spare_floating_input.def --lef $(CELL_LEFS),$(ECO14_DIR)/spare_usage_case.log,input B floating)

.PHONY: spare-picture base-layers eco14-patch eco14-patch-case eco-1-4 spare-usage spare-usage-case

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The final layout: the release 1.2 ECO, the release 1.3, 1.5 and 1.6
# repaired routed layouts, or in release 1.4 the metal-only ECO on the
# base-layer database
ifeq ($(RELEASE),1.2)
LAYOUT_DIR     := $(ECO12_DIR)
LAYOUT_RESULTS := $(ECO12_RESULTS)
LAYOUT_STAMP   := eco_1_2
SCAN_STITCHED  := $(ECO12_DIR)/scan_chains.txt
else ifneq ($(filter 1.3 1.5 1.6,$(RELEASE)),)
LAYOUT_DIR     := $(ECO_DIR)
LAYOUT_RESULTS := $(ECO_RESULTS)
LAYOUT_STAMP   := eco
SCAN_STITCHED  := $(FLOW_RESULTS)/scan_chains.txt
else
LAYOUT_DIR     := $(ECO14_DIR)
LAYOUT_RESULTS := $(ECO14_RESULTS)
LAYOUT_STAMP   := eco_1_4
SCAN_STITCHED  := $(FLOW_RESULTS)/scan_chains.txt
endif
VIEW_COMMITTED := $(if $(filter base,$(GRADE)),views,views/$(GRADE))

# Timing views of the final layout, one session for each corner, with the
# abstract LEF beside them
VIEW_DIR := $(CURDIR)/$(BUILD)/views
VIEW_LIBERTY := $(VIEW_DIR)/$(TOP)_ss.lib $(VIEW_DIR)/$(TOP)_ff.lib
view_session = VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_LEF="$(3)" VIEW_DIR=$(VIEW_DIR) \
               ODB=$(LAYOUT_RESULTS)/6_final.odb SPEF=$(LAYOUT_RESULTS)/6_final.spef VIEW_SDC=$(SDC_DIR)/func.sdc \
               $(PNR_COMMAND) flow/views.tcl > $(VIEW_DIR)/views_$(1).log 2>&1 \
               || { tail -20 $(VIEW_DIR)/views_$(1).log; exit 1; }

$(eval $(call stamp,views,$(STAMPS)/$(LAYOUT_STAMP).hash flow/views.tcl $(SDC_FILES),$(SYNTH_LIBS)))

views: $(VIEW_DIR)/$(TOP).lef
$(VIEW_DIR)/$(TOP).lef: $(STAMPS)/views.hash $(LAYOUT_DIR)/$(TOP).gds
	rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_DIR)
	$(call view_session,SS,$(SYNTH_LIBS),$(VIEW_DIR)/$(TOP).lef.new)
	$(call view_session,FF,$(FAST_LIBS),)
	mv $@.new $@

# The rest of the hand-off: layout, netlist, parasitics, constraints and
# scan chains, and the manifest that names the commit. The SDC of each mode
# goes with the files it sources, under the same relative paths.
HANDOFF_SDC := $(addprefix constraints/,func.sdc shift.sdc mbist.sdc clocks.sdc derates.sdc ports.sdc crossings.sdc scan.sdc) \
               $(if $(filter-out constraints,$(SDC_DIR)),$(addprefix $(SDC_DIR)/,func.sdc shift.sdc mbist.sdc))
HANDOFF_SCRIPTS := scripts/scan_chains.tcl scripts/manifest.tcl

$(eval $(call stamp,handoff,$(STAMPS)/views.hash $(HANDOFF_SDC) $(HANDOFF_SCRIPTS),$(shell git describe --always --dirty)))

handoff: $(VIEW_DIR)/MANIFEST.rst
$(VIEW_DIR)/MANIFEST.rst: $(STAMPS)/handoff.hash $(VIEW_DIR)/$(TOP).lef
	rm -rf $(VIEW_DIR)/constraints $@
	mkdir -p $(VIEW_DIR)/constraints
	cp --parents $(HANDOFF_SDC) $(VIEW_DIR)/
	cp $(LAYOUT_DIR)/$(TOP).gds $(LAYOUT_DIR)/$(TOP).def $(LAYOUT_DIR)/$(TOP).v $(VIEW_DIR)/
	cp $(LAYOUT_RESULTS)/6_final.spef $(VIEW_DIR)/$(TOP).spef
	LEFS="$(CELL_LEFS)" NETLIST=$(VIEW_DIR)/$(TOP).v CHAIN_REPORT=$(VIEW_DIR)/$(TOP)_scan_chains.txt \
	  CHAIN_ORDER=$(VIEW_DIR)/$(TOP)_scan_order.txt tclsh scripts/scan_chains.tcl > $(VIEW_DIR)/scan_chains.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/scan_chains.log; exit 1; }
	VIEW_DIR=$(VIEW_DIR) SDC_DIR=$(SDC_DIR) GRADE=$(GRADE) LAYOUT=$(LAYOUT_DIR)/$(TOP).def STITCHED=$(SCAN_STITCHED) \
	DESCRIBE="$$(git describe --always --dirty)" \
	  tclsh scripts/manifest.tcl > $@.new
	mv $@.new $@
	@sed -n '/^Commit/p;/^Layout/p' $@

# The committed views are the built ones, copied as they are
handoff-commit: handoff
	mkdir -p $(VIEW_COMMITTED)
	cp $(VIEW_DIR)/$(TOP).lef $(VIEW_LIBERTY) $(VIEW_COMMITTED)/

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------

# Feed points of the supply bumps for the drop analysis, from the final layout
POWER_SOURCES := signoff/$(LEVEL).power.toml

bump-sources: $(POWER_SOURCES)
$(POWER_SOURCES): $(LAYOUT_DIR)/$(TOP).gds scripts/bump_sources.tcl
	tclsh scripts/bump_sources.tcl $(LAYOUT_DIR)/$(TOP).def $@ | tail -1

# The earlier releases are rebuilt to the DEF that was signed off
RELEASE_SHA := $(if $(filter 1.2 1.3,$(RELEASE)),eco/release_$(subst .,_,$(RELEASE)).sha256,$(if $(filter 1.4 1.5,$(RELEASE)),eco/release_$(subst .,_,$(RELEASE))_$(GRADE).sha256))

release-def: $(LAYOUT_DIR)/$(TOP).gds
	@test -n "$(RELEASE_SHA)" || { echo "release $(RELEASE) has no recorded DEF"; exit 1; }
	@echo "$$(cut -d' ' -f1 $(RELEASE_SHA))  $(LAYOUT_DIR)/$(TOP).def" | sha256sum --check --status \
	  || { echo "FAIL release $(RELEASE): $(LAYOUT_DIR)/$(TOP).def differs from $(RELEASE_SHA)"; exit 1; }
	@echo "Release $(RELEASE): $(LAYOUT_DIR)/$(TOP).def equals the signed-off DEF ($$(cut -c1-16 $(RELEASE_SHA))...)"

release-1-2:
	$(MAKE) --no-print-directory GRADE=base RELEASE=1.2 release-1-1 release-def
release-1-3:
	$(MAKE) --no-print-directory GRADE=full_rate RELEASE=1.3 release-def
release-1-4:
	$(MAKE) --no-print-directory GRADE=base RELEASE=1.4 base-layers release-def
	$(MAKE) --no-print-directory GRADE=full_rate RELEASE=1.4 base-layers release-def
release-1-5:
	$(MAKE) --no-print-directory GRADE=base RELEASE=1.5 release-def
	$(MAKE) --no-print-directory GRADE=full_rate RELEASE=1.5 release-def

# Every earlier release, one after the other
releases:
	status=0; \
	$(MAKE) --no-print-directory release-1-2 || status=1; \
	$(MAKE) --no-print-directory release-1-3 || status=1; \
	$(MAKE) --no-print-directory release-1-4 || status=1; \
	$(MAKE) --no-print-directory release-1-5 || status=1; \
	exit $$status

ifeq ($(RELEASE),1.2)
layout: release-1-1 eco-1-2 bump-sources handoff
else ifneq ($(filter 1.3 1.5 1.6,$(RELEASE)),)
layout: eco bump-sources handoff
else
layout: eco-1-4 spare-usage bump-sources handoff
endif

# Each mode's constraints, the macros and the supplies are checked on the
# placed design, and the setup timing of each mode is reported by unit
MODES := flow func shift mbist
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/base

flow-checks: $(FLOW_RESULTS)/3_place.def
	for mode in $(MODES); do \
	  MODE=$$mode SDC=$(SDC_DIR)/$$mode.sdc ODB=$(FLOW_RESULTS)/3_place.odb REPORT_DIR=$(FLOW_REPORTS) \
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
	$(SIGNOFF_EXE) run signoff/$(LEVEL).toml --early $(FLOW_RESULTS)/3_place.def

include tools/equivalence.mk
include scripts/checks.mk

ci-flow: place flow-checks check-floorplan check-floorplan-case mode-sync mode-sync-case early equivalence

# ----------------------------------------------------------------------------
# Continuous integration, sign-off and hand-off
# ----------------------------------------------------------------------------

ci-function:
	$(SIGNOFF_EXE) run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants -j $(THREADS)
	$(MAKE) --no-print-directory counter-saturation
	$(MAKE) --no-print-directory gate-open

ci-grade: ci-function ci-flow

# Both grades, one after the other
ci:
	status=0; \
	$(MAKE) --no-print-directory GRADE=base ci-grade || status=1; \
	$(MAKE) --no-print-directory GRADE=full_rate ci-grade || status=1; \
	exit $$status

# The whole sign-off of one grade on the layout built from this checkout,
# then the project's own checks; every one runs even when an earlier one fails
signoff-grade: layout
	status=0; \
	$(SIGNOFF_EXE) run signoff/$(LEVEL).toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	exit $$status

# Both grades, one after the other, after the earlier releases are rebuilt
signoff:
	status=0; \
	$(MAKE) --no-print-directory releases || status=1; \
	$(MAKE) --no-print-directory GRADE=base signoff-grade || status=1; \
	$(MAKE) --no-print-directory GRADE=full_rate signoff-grade || status=1; \
	exit $$status

# The README's picture of the routed layout with the twelve macro clock
# gates marked, reduced to 800 pixels and 48 colours, and a close-up of the
# gates along the macro row for the run records. Both are drawn in the GUI,
# because the marks are labels, which are drawn only there.
LAYOUT_PICTURE := doc/$(LEVEL)_layout.png
GATE_PICTURE   := runs/r23_macro_gates$(patsubst $(TOP)%,%,$(LEVEL)).png
layout_picture  = QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_DIR)/$(TOP).def PNG=$(1) WIDTH=$(2) CLOSE_UP=$(3) CHECK_CASE=$(4) \
                  $(VIEW_EXE) -gui -no_init -exit flow/layout_picture.tcl > $(5) 2>&1 \
                  || { grep "^FAIL" $(5) || tail -5 $(5); exit 1; }

.PHONY: gate-picture layout-picture-case

layout-picture: $(LAYOUT_DIR)/$(TOP).gds
	rm -f $(LAYOUT_DIR)/layout.png
	$(call layout_picture,$(LAYOUT_DIR)/layout.png,1600,,,$(LAYOUT_DIR)/layout_picture.log)
	@grep "^Layout picture" $(LAYOUT_DIR)/layout_picture.log
	convert $(LAYOUT_DIR)/layout.png -resize 800x -colors 48 $(LAYOUT_PICTURE)

gate-picture: $(LAYOUT_DIR)/$(TOP).gds
	rm -f $(LAYOUT_DIR)/gate_picture.png
	$(call layout_picture,$(LAYOUT_DIR)/gate_picture.png,1200,1,,$(LAYOUT_DIR)/gate_picture.log)
	@grep "^Layout picture" $(LAYOUT_DIR)/gate_picture.log
	convert $(LAYOUT_DIR)/gate_picture.png -colors 48 -strip $(GATE_PICTURE)

# Two state macros on one gate must stop the picture
layout-picture-case:
	$(call need,layout-picture-case,$(wildcard $(LAYOUT_DIR)/$(TOP).def),routed DEF)
	@rm -rf $(CASE_DIR)/layout_picture && mkdir -p $(CASE_DIR)/layout_picture
	@$(call expect_failure,layout-picture-case,( $(call layout_picture,$(CASE_DIR)/layout_picture/layout.png,800,,tests/cases/macro_gate_shared.tcl,$(CASE_DIR)/layout_picture/run.log) ),$(CASE_DIR)/layout_picture.log,^FAIL layout-picture: 11 macro clock gates)
	@test ! -e $(CASE_DIR)/layout_picture/layout.png || { echo "FAIL layout-picture-case: a picture was written"; exit 1; }

# The specification's floorplan picture, cells coloured by unit, from the
# placed DEF unless PICTURE_DEF names another
PICTURE_DEF ?= $(FLOW_RESULTS)/3_place.def
PYTHON_EXE  ?= python3

floorplan-picture: UNITS_LAYOUT = $(PICTURE_DEF)
floorplan-picture: cell-units
	$(PYTHON_EXE) flow/floorplan_picture.py --def $(PICTURE_DEF) --units $(UNITS_CSV) \
	  $(addprefix --lef ,$(CELL_LEFS)) --png $(UNITS_DIR)/floorplan.png
	convert $(UNITS_DIR)/floorplan.png -colors 64 -strip doc/$(LEVEL)_floorplan.png

clean:
	rm -rf $(BUILD)
