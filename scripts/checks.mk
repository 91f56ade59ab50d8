# ============================================================================
# checks.mk   project checks beside sign-off
# ============================================================================

# Each check reads what the flow has left and rebuilds nothing, so the layout
# is taken from the latest stage there is, the ECO result first. LAYOUT_ODB,
# TREE_ODB, LAYOUT_DEF, FLOORPLAN_ODB and FLOORPLAN_DEF can be given on the
# command line for another database.

include tools/sim.mk

CHECK_THREADS ?= 2
CHECK_DIR      = $(BUILD)/checks
CASE_DIR       = $(CHECK_DIR)/cases

ECO_FINAL      = $(LAYOUT_RESULTS)/6_final
latest_stage   = $(firstword $(wildcard $(ECO_FINAL).$(1) $(foreach stage,$(2),$(FLOW_RESULTS)/$(stage).$(1))))
LAYOUT_ODB    ?= $(call latest_stage,odb,6_final 5_3_fillcell 5_2_route 5_1_grt 4_cts 3_place)
TREE_ODB      ?= $(call latest_stage,odb,6_final 5_3_fillcell 5_2_route 5_1_grt 4_cts)
LAYOUT_DEF    ?= $(call latest_stage,def,6_final 3_place)
FLOORPLAN_DEF ?= $(FLOW_RESULTS)/2_floorplan.def
FLOORPLAN_ODB ?= $(FLOW_RESULTS)/2_floorplan.odb

CELL_LEFS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
FAST_LIBS = $(subst _SS_,_FF_,$(SYNTH_LIBS))

PROJECT_CHECKS := scan-shift reset-xprop counter-saturation gate-open mode-sync mode-sync-timing slvt-share clock-skew outline view-check spare-reach
CHECK_TARGETS  := $(PROJECT_CHECKS) $(addsuffix -case,$(PROJECT_CHECKS)) project-checks project-checks-cases

.PHONY: $(CHECK_TARGETS)
$(CHECK_TARGETS): THREADS = $(CHECK_THREADS)

# A file that a check needs, or its failure
define need
@test -n "$(2)" && test -s "$(2)" || { echo "FAIL $(1): no $(3) ('$(2)', under $(FLOW_RESULTS) by default)"; exit 1; }
endef

# A check run on a bad input must fail, and show the expected finding
define expect_failure
status=0; $(2) > $(3) 2>&1 || status=$$?; \
  grep -E "$(4)" $(3) | head -12; \
  if [ $$status -eq 0 ]; then echo "FAIL $(1): the bad input passed"; exit 1; fi; \
  if ! grep -qE "$(4)" $(3); then tail -5 $(3); echo "FAIL $(1): it failed without the expected finding"; exit 1; fi; \
  echo "$(1) failed on its bad input, as it must"
endef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_DIR = $(CHECK_DIR)/scan_shift

scan-shift:
	$(call need,scan-shift,$(LAYOUT_ODB),placed or routed database)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@echo "Scan shift on $(LAYOUT_ODB)"
	@ODB=$(LAYOUT_ODB) NETLIST=$(SCAN_DIR)/netlist.v $(PNR_COMMAND) scripts/export_layout.tcl > $(SCAN_DIR)/export.log 2>&1 \
	  || { tail -5 $(SCAN_DIR)/export.log; echo "FAIL scan-shift: no netlist written"; exit 1; }
	@SIM_EXE=$(SIM_EXE) $(SCAN_SHIFT) $(SCAN_DIR)/netlist.v $(SCAN_DIR)

# One clock gate that stops in shift mode, then three stitching faults
scan-shift-case:
	$(call need,scan-shift-case,$(LAYOUT_ODB),placed or routed database)
	@rm -rf $(CASE_DIR)/scan_shift && mkdir -p $(CASE_DIR)/scan_shift/gate $(CASE_DIR)/scan_shift/chains
	@ODB=$(LAYOUT_ODB) NETLIST=$(CASE_DIR)/scan_shift/gate/netlist.v CHECK_CASE=tests/cases/scan_clock_gate.tcl \
	  $(PNR_COMMAND) scripts/export_layout.tcl > $(CASE_DIR)/scan_shift/gate/export.log 2>&1 \
	  || { tail -5 $(CASE_DIR)/scan_shift/gate/export.log; exit 1; }
	@$(call expect_failure,scan-shift-case scan_clock_gate,SIM_EXE=$(SIM_EXE) $(SCAN_SHIFT) $(CASE_DIR)/scan_shift/gate/netlist.v $(CASE_DIR)/scan_shift/gate,$(CASE_DIR)/scan_shift/gate.log,checked. [1-9][0-9]* wrong|failed the shift test)
	@ODB=$(LAYOUT_ODB) NETLIST=$(CASE_DIR)/scan_shift/chains/netlist.v CHECK_CASE=tests/cases/scan_chains_broken.tcl \
	  $(PNR_COMMAND) scripts/export_layout.tcl > $(CASE_DIR)/scan_shift/chains/export.log 2>&1 \
	  || { tail -5 $(CASE_DIR)/scan_shift/chains/export.log; exit 1; }
	@$(call expect_failure,scan-shift-case scan_chains_broken,SIM_EXE=$(SIM_EXE) $(SCAN_SHIFT) $(CASE_DIR)/scan_shift/chains/netlist.v $(CASE_DIR)/scan_shift/chains,$(CASE_DIR)/scan_shift/chains.log,^FAIL chain)
	@for finding in "chain 0 mixes clocks" "chain 1 holds the synchronizer flop" "chain 5 is broken"; do \
	  grep -q "$$finding" $(CASE_DIR)/scan_shift/chains.log || { echo "FAIL scan-shift-case: '$$finding' not reported"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

reset-xprop:
	@DESIGN=$(DESIGN_JSON) $(SIM_BENCH) '+test=xprop'

# The bench runs on a copy of the sources with the patch applied
XPROP_CASE = $(CURDIR)/$(CASE_DIR)/reset_xprop

reset-xprop-case:
	@rm -rf $(CASE_DIR)/reset_xprop && mkdir -p $(CASE_DIR)/reset_xprop
	@cp --parents design.json $(SIM_BENCH) $(RTL_FILES) $(XPROP_CASE) && cp -r tb $(XPROP_CASE)/
	@patch -s -d $(XPROP_CASE) -p1 < tests/cases/reset_phase_unset.patch || { echo "FAIL reset-xprop-case: the patch does not apply"; exit 1; }
	@$(call expect_failure,reset-xprop-case,( $(XPROP_CASE)/$(SIM_BENCH) '+test=xprop'; status=$$?; cat $(XPROP_CASE)/$(SIM_BENCH_LOGS)/*.log; exit $$status ),$(CASE_DIR)/reset_xprop.log,unknown)

# ----------------------------------------------------------------------------
# Counter saturation
# ----------------------------------------------------------------------------

# The run loads counter flops from a testbench top of its own, since no run
# reaches 2^32 events. The portable top cannot load them, so the same run
# there must fail.
COUNTER_TOP = BENCH_TOP=cedrela_fg_counter_tb BENCH_EXTRA=tb/cedrela_fg_counter_tb.sv

counter-saturation:
	@DESIGN=$(DESIGN_JSON) $(COUNTER_TOP) $(SIM_BENCH) '+test=counters'

counter-saturation-case:
	@mkdir -p $(CASE_DIR)
	@$(call expect_failure,counter-saturation-case,( DESIGN=$(DESIGN_JSON) $(SIM_BENCH) '+test=counters'; status=$$?; cat $(SIM_BENCH_LOGS)/test=counters.log; exit $$status ),$(CASE_DIR)/counter_saturation.log,G2 counter)

# ----------------------------------------------------------------------------
# Gate open
# ----------------------------------------------------------------------------

# The workload and memory test runs of the grade's design file, with a probe
# bound to every table macro that counts accesses, misses and gated edges
GATE_OPEN_DIR   = $(CURDIR)/$(CHECK_DIR)/gate_open
GATE_OPEN_CASE  = $(CURDIR)/$(CASE_DIR)/gate_open
GATE_OPEN_PROBE = tests/gate_open/fg_gate_open.sv
gate_open_runs  = python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
                  print("\n".join(run for run in runs if run.split()[0] in ["+test=" + name for name in sys.argv[2:]]))' $(1) $(2)

# Bench runs under one source root: root, tests, report folder
define gate_open_run
runs=$$($(call gate_open_runs,$(1)/$(DESIGN_JSON),$(2))) && test -n "$$runs" \
  || { echo "FAIL gate-open: no $(2) run in $(DESIGN_JSON)"; exit 1; }; \
echo "$$runs" | { status=0; index=0; while IFS= read -r run; do \
  index=$$((index + 1)); report=$(3)/$${index}_$$(echo $$run | sed 's/^+test=//; s/ .*//').report; \
  DESIGN=$(DESIGN_JSON) BENCH_EXTRA=$(GATE_OPEN_PROBE) $(1)/$(SIM_BENCH) "$$run +gate_open_report=$$report" || status=1; \
  if [ -s $$report ]; then grep -E "^(Gate open:|FAIL)" $$report; else echo "FAIL gate-open: no report from $$run"; status=1; fi; \
  grep -qx "Gate open passed" $$report 2>/dev/null || status=1; \
done; exit $$status; }
endef

.PHONY: gate-open gate-open-case

gate-open:
	@rm -rf $(GATE_OPEN_DIR) && mkdir -p $(GATE_OPEN_DIR)
	@$(call gate_open_run,.,workload mbist,$(GATE_OPEN_DIR))

# The bench runs on a copy of the sources with every gate enabled a cycle late
gate-open-case:
	@rm -rf $(GATE_OPEN_CASE) && mkdir -p $(GATE_OPEN_CASE)/reports
	@cp --parents $(DESIGN_JSON) $(SIM_BENCH) $(RTL_FILES) $(GATE_OPEN_PROBE) $(GATE_OPEN_CASE) && cp -r tb $(GATE_OPEN_CASE)/
	@patch -s -d $(GATE_OPEN_CASE) -p1 < tests/cases/gate_enable_late.patch || { echo "FAIL gate-open-case: the patch does not apply"; exit 1; }
	@$(call expect_failure,gate-open-case,( $(call gate_open_run,$(GATE_OPEN_CASE),workload,$(GATE_OPEN_CASE)/reports) ),$(CASE_DIR)/gate_open.log,Gate open: workload. 12 macros. [0-9]+ accesses. [1-9][0-9]* missed)

# ----------------------------------------------------------------------------
# Memory test mode synchronizer
# ----------------------------------------------------------------------------

# mbist_mode must reach only the first stage of its synchronizer, in the
# synthesized netlist and in the latest layout
mode_sync = LIBS="$(SYNTH_LIBS)" $(1) $(PNR_COMMAND) scripts/mode_sync.tcl > $(2) 2>&1; status=$$?; \
            grep -E "^(Mode sync|FAIL)" $(2); exit $$status

.PHONY: mode-sync mode-sync-case

mode-sync:
	$(call need,mode-sync,$(wildcard $(SYNTH_NETLIST)),synthesized netlist)
	$(call need,mode-sync,$(LAYOUT_ODB),placed or routed database)
	@mkdir -p $(CHECK_DIR)
	@( $(call mode_sync,NETLIST=$(SYNTH_NETLIST),$(CHECK_DIR)/mode_sync_synth.log) ) && \
	 ( $(call mode_sync,ODB=$(LAYOUT_ODB),$(CHECK_DIR)/mode_sync_layout.log) )

# The mode pin gating the input valid register past its synchronizer, then
# a synchronizer cleared by the core reset
mode-sync-case:
	@mkdir -p $(CASE_DIR)
	@$(call expect_failure,mode-sync-case,LIBS="$(SYNTH_LIBS)" NETLIST=tests/cases/mode_sync_unsynchronized.v $(PNR_COMMAND) scripts/mode_sync.tcl,$(CASE_DIR)/mode_sync.log,FAIL mode-sync: mbist_mode reaches u_ingress.valid)
	@$(call expect_failure,mode-sync-case reset,LIBS="$(SYNTH_LIBS)" NETLIST=tests/cases/mode_sync_reset.v $(PNR_COMMAND) scripts/mode_sync.tcl,$(CASE_DIR)/mode_sync_reset.log,FAIL mode-sync: the first stage takes .*reset_n)

# Where the synchronizer's first stage samples the pin, after the edge at
# the clk pin, on the final layout at each corner in a session of its own.
# The interface document's range, from 100 ps before to 450 ps after the
# edge, less 20 ps for the first stage's setup and hold times.
MODE_SYNC_EARLY ?= -80
MODE_SYNC_LATE  ?= 430
define mode_sync_timing
status=0; \
for corner in slow fast; do \
  if [ $$corner = slow ]; then libs="$(SYNTH_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
  log=$(1)/mode_sync_timing_$$corner.log; \
  CORNER=$$corner LIBS="$$libs" ODB=$(ECO_FINAL).odb SPEF=$(ECO_FINAL)_func.spef SDC=$(SDC_DIR)/func.sdc \
  WINDOW_EARLY=$(MODE_SYNC_EARLY) WINDOW_LATE=$(MODE_SYNC_LATE) CHECK_CASE=$(2) \
    $(PNR_COMMAND) scripts/mode_sync_timing.tcl > $$log 2>&1 || status=1; \
  grep -E "^(Mode sync timing|FAIL|Applying)" $$log || { tail -5 $$log; status=1; }; \
done; exit $$status
endef

mode-sync-timing:
	$(call need,mode-sync-timing,$(wildcard $(ECO_FINAL).odb),final database)
	@mkdir -p $(CHECK_DIR)
	@$(call mode_sync_timing,$(CHECK_DIR),)

# The synchronizer's clock 500 ps late
mode-sync-timing-case:
	$(call need,mode-sync-timing-case,$(wildcard $(ECO_FINAL).odb),final database)
	@rm -rf $(CASE_DIR)/mode_sync_timing && mkdir -p $(CASE_DIR)/mode_sync_timing
	@$(call expect_failure,mode-sync-timing-case,( $(call mode_sync_timing,$(CASE_DIR)/mode_sync_timing,tests/cases/mode_sync_late_clock.tcl) ),$(CASE_DIR)/mode_sync_timing.log,FAIL mode-sync-timing: sampling point .* outside)

.PHONY: mode-sync-timing mode-sync-timing-case

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

slvt-share:
	$(call need,slvt-share,$(LAYOUT_DEF),final or placed DEF)
	@echo "SLVT share of $(LAYOUT_DEF)"
	@DEF=$(LAYOUT_DEF) tclsh scripts/slvt_share.tcl

slvt-share-case:
	$(call need,slvt-share-case,$(LAYOUT_ODB),placed or routed database)
	@rm -rf $(CASE_DIR)/slvt_share && mkdir -p $(CASE_DIR)/slvt_share
	@ODB=$(LAYOUT_ODB) DEF=$(CASE_DIR)/slvt_share/layout.def CHECK_CASE=tests/cases/slvt_swap.tcl \
	  $(PNR_COMMAND) scripts/export_layout.tcl > $(CASE_DIR)/slvt_share/export.log 2>&1 \
	  || { tail -5 $(CASE_DIR)/slvt_share/export.log; exit 1; }
	@$(call expect_failure,slvt-share-case,DEF=$(CASE_DIR)/slvt_share/layout.def tclsh scripts/slvt_share.tcl,$(CASE_DIR)/slvt_share.log,SLVT share .* over)

# ----------------------------------------------------------------------------
# Spare reach
# ----------------------------------------------------------------------------

spare-reach:
	$(call need,spare-reach,$(LAYOUT_DEF),final or placed DEF)
	@echo "Spare reach on $(LAYOUT_DEF)"
	@DEF=$(LAYOUT_DEF) tclsh scripts/spare_reach.tcl

spare-reach-case:
	$(call need,spare-reach-case,$(LAYOUT_ODB),placed or routed database)
	@rm -rf $(CASE_DIR)/spare_reach && mkdir -p $(CASE_DIR)/spare_reach
	@ODB=$(LAYOUT_ODB) DEF=$(CASE_DIR)/spare_reach/layout.def CHECK_CASE=tests/cases/spare_clusters_removed.tcl \
	  $(PNR_COMMAND) scripts/export_layout.tcl > $(CASE_DIR)/spare_reach/export.log 2>&1 \
	  || { tail -5 $(CASE_DIR)/spare_reach/export.log; exit 1; }
	@$(call expect_failure,spare-reach-case,DEF=$(CASE_DIR)/spare_reach/layout.def tclsh scripts/spare_reach.tcl,$(CASE_DIR)/spare_reach.log,FAIL register .* from the nearest spare cluster)

# ----------------------------------------------------------------------------
# Clock skew
# ----------------------------------------------------------------------------

SKEW_DIR   = $(CHECK_DIR)/clock_skew
SKEW_MODES = func shift mbist

# Parasitics are extracted once, when the layout is routed
define skew_run
ODB=$(TREE_ODB) SPEF=$(1)/layout.spef $(PNR_COMMAND) scripts/extract_parasitics.tcl > $(1)/extract.log 2>&1 \
  || { tail -5 $(1)/extract.log; echo "FAIL clock-skew: extraction failed"; exit 1; }; \
status=0; \
for mode in $(2); do \
  for corner in slow fast; do \
    if [ $$corner = slow ]; then libs="$(SYNTH_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
    log=$(1)/$${mode}_$${corner}.log; \
    MODE=$$mode SDC_DIR=$(SDC_DIR) CORNER=$$corner ODB=$(TREE_ODB) LIBS="$$libs" CHECK_CASE=$(3) \
      SPEF=$$(test -s $(1)/layout.spef && echo $(1)/layout.spef) \
      $(PNR_COMMAND) scripts/clock_skew.tcl > $$log 2>&1 || status=1; \
    grep -E "^($$mode |FAIL)" $$log; \
    test $$(grep -cE "^$$mode +$$corner +p?clk " $$log) -eq 2 || { echo "FAIL clock-skew: $$mode at $$corner not measured ($$log)"; status=1; }; \
  done; \
done; \
grep -h "^Parasitics" $(1)/*_slow.log | sort -u; \
exit $$status
endef

clock-skew:
	$(call need,clock-skew,$(TREE_ODB),database with a clock tree)
	@rm -rf $(SKEW_DIR) && mkdir -p $(SKEW_DIR)
	@echo "Clock skew on $(TREE_ODB)"
	@$(call skew_run,$(SKEW_DIR),$(SKEW_MODES),)

clock-skew-case:
	$(call need,clock-skew-case,$(TREE_ODB),database with a clock tree)
	@rm -rf $(CASE_DIR)/clock_skew && mkdir -p $(CASE_DIR)/clock_skew
	@$(call expect_failure,clock-skew-case,($(call skew_run,$(CASE_DIR)/clock_skew,func,tests/cases/clock_skew_late_leaf.tcl)),$(CASE_DIR)/clock_skew.log,FAIL clk skew)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline and starting utilization come from the floorplan, the pins,
# macros, taps, layers and chains from the latest layout
# Every later layout must have the pins of release 1.2, compared with that
# release's final layout (make release-1-2)
PIN_REFERENCE ?= $(if $(filter 1.2,$(RELEASE)),,build/release_1_2/eco_1_2/$(TOP).def)

outline: $(CHECK_ENV)
	$(call need,outline,$(FLOORPLAN_DEF),floorplan DEF)
	$(call need,outline,$(LAYOUT_DEF),final or placed DEF)
	$(if $(PIN_REFERENCE),$(call need,outline,$(PIN_REFERENCE),release 1.2's final DEF (make release-1-2)))
	@mkdir -p $(CHECK_DIR)
	@echo "Outline of $(FLOORPLAN_DEF)"
	@LEFS="$(CELL_LEFS)" DEF=$(FLOORPLAN_DEF) tclsh scripts/check_outline.tcl
	@echo "Floorplan targets on $(LAYOUT_DEF)"
	@. $(CHECK_ENV) && PLACED_DEF=$(LAYOUT_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF) REFERENCE_DEF=$(PIN_REFERENCE) \
	  $(PNR_COMMAND) scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan.log 2>&1; status=$$?; \
	  grep -E "^(Core|Way|North|Pins|Taps|Chains|FAIL|Floorplan check)" $(CHECK_DIR)/floorplan.log; \
	  grep -q "^Floorplan check passed" $(CHECK_DIR)/floorplan.log && exit $$status; exit 1

outline-case:
	$(call need,outline-case,$(FLOORPLAN_DEF),floorplan DEF)
	$(call need,outline-case,$(FLOORPLAN_ODB),floorplan database)
	@rm -rf $(CASE_DIR)/outline && mkdir -p $(CASE_DIR)/outline
	@ODB=$(FLOORPLAN_ODB) DEF=$(CASE_DIR)/outline/floorplan.def CHECK_CASE=tests/cases/outline_square.tcl \
	  $(PNR_COMMAND) scripts/export_layout.tcl > $(CASE_DIR)/outline/export.log 2>&1 \
	  || { tail -5 $(CASE_DIR)/outline/export.log; exit 1; }
	@$(call expect_failure,outline-case,LEFS="$(CELL_LEFS)" DEF=$(CASE_DIR)/outline/floorplan.def tclsh scripts/check_outline.tcl,$(CASE_DIR)/outline.log,FAIL (core aspect|starting utilization))
	@sed -E '/- hv_data\[9\] \+ NET/,/FIXED/s/\+ FIXED \( ([0-9]+) /+ FIXED ( 1\1 /' $(LAYOUT_DEF) > $(CASE_DIR)/outline/pin_moved.def
	@. $(CHECK_ENV) && $(call expect_failure,outline-case pins,PLACED_DEF=$(LAYOUT_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF) REFERENCE_DEF=$(CASE_DIR)/outline/pin_moved.def $(PNR_COMMAND) scripts/check_floorplan.tcl,$(CASE_DIR)/outline_pins.log,FAIL pin hv_data.9. differs)

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# The views of build/views, each timed in a wrapper under the functional
# constraints, against the routed block at the same corner. The tolerances
# are derived in the integration notes, section 5.4.
VIEW_CHECK_DIR           = $(CHECK_DIR)/view_check
VIEW_SLACK_TOLERANCE     = 5
VIEW_INSERTION_TOLERANCE = 30
VIEW_TECH_LEF  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# One session: corner, side, libraries, view, log, case
define view_timing
CORNER=$(1) SIDE=$(2) LIBS="$(3)" VIEW_LIB=$(4) VIEW_LEF=$(VIEW_DIR)/$(TOP).lef LEFS="$(VIEW_TECH_LEF) $(CELL_LEFS)" \
  ODB=$(ECO_FINAL).odb SPEF=$(ECO_FINAL).spef SDC_DIR=$(VIEW_DIR) MODE_SDC=$(SDC_DIR)/func.sdc WORK_DIR=$(dir $(5)) CHECK_CASE=$(6) \
  $(PNR_COMMAND) scripts/view_timing.tcl > $(5) 2>&1 \
  || { grep -E "^(Error|\[ERROR)" $(5) | head -5; echo "FAIL view-check $(1): the $(2) timing did not run ($(5))"; exit 1; }
endef

# Flat and view timing at one corner, then their comparison
define view_corner
$(call view_timing,$(1),flat,$(2),,$(3)/flat_$(1).log,$(4)); \
$(call view_timing,$(1),view,$(2),$(VIEW_DIR)/$(TOP)_$(shell echo $(1) | tr A-Z a-z).lib,$(3)/view_$(1).log,$(4)); \
CORNER=$(1) SLACK_TOLERANCE=$(VIEW_SLACK_TOLERANCE) INSERTION_TOLERANCE=$(VIEW_INSERTION_TOLERANCE) FLAT_LOG=$(3)/flat_$(1).log VIEW_LOG=$(3)/view_$(1).log tclsh scripts/view_compare.tcl
endef

view-check:
	$(call need,view-check,$(wildcard $(ECO_FINAL).odb),ECO database)
	$(call need,view-check,$(wildcard $(ECO_FINAL).spef),ECO parasitics)
	$(call need,view-check,$(wildcard $(VIEW_DIR)/$(SDC_DIR)/func.sdc),hand-off from make handoff)
	@rm -rf $(VIEW_CHECK_DIR) && mkdir -p $(VIEW_CHECK_DIR)
	@echo "Timing views of $(VIEW_DIR) against $(ECO_FINAL).odb"
	@status=0; \
	( $(call view_corner,SS,$(SYNTH_LIBS),$(VIEW_CHECK_DIR),) ) || status=1; \
	( $(call view_corner,FF,$(FAST_LIBS),$(VIEW_CHECK_DIR),) ) || status=1; \
	exit $$status

# The SS view against the flat FF timing
view-check-case:
	$(call need,view-check-case,$(wildcard $(ECO_FINAL).odb),ECO database)
	$(call need,view-check-case,$(wildcard $(ECO_FINAL).spef),ECO parasitics)
	$(call need,view-check-case,$(wildcard $(VIEW_DIR)/$(SDC_DIR)/func.sdc),hand-off from make handoff)
	@rm -rf $(CASE_DIR)/view_check && mkdir -p $(CASE_DIR)/view_check
	@$(call expect_failure,view-check-case,( $(call view_corner,FF,$(FAST_LIBS),$(CASE_DIR)/view_check,tests/cases/view_slow_at_fast.tcl) ),$(CASE_DIR)/view_check.log,FAIL view-check FF: clk insertion)

# ----------------------------------------------------------------------------
# Cell units
# ----------------------------------------------------------------------------

# The unit of every placed cell, from a DEF or a database. UNITS_LAYOUT can
# name the final DEF instead.
UNITS_LAYOUT ?= $(FLOW_RESULTS)/3_place.def
UNITS_DIR     = $(BUILD)/units
UNITS_CSV     = $(UNITS_DIR)/cell_units.csv
units_run     = $(if $(filter %.odb,$(1)),ODB,DEF)=$(1) CSV=$(2) CHECK_CASE=$(3) $(PNR_COMMAND) scripts/cell_units.tcl

.PHONY: cell-units cell-units-case
cell-units cell-units-case: THREADS = $(CHECK_THREADS)

cell-units:
	@mkdir -p $(UNITS_DIR)
	@$(call units_run,$(UNITS_LAYOUT),$(UNITS_CSV),) > $(UNITS_DIR)/cell_units.log 2>&1; status=$$?; \
	  grep -E "^(Cells|Unit|FAIL)" $(UNITS_DIR)/cell_units.log; \
	  grep -q "^Cell units written" $(UNITS_DIR)/cell_units.log && exit $$status; exit 1

# A missing database, then two buffers that reach nothing
cell-units-case:
	@rm -rf $(CASE_DIR)/cell_units && mkdir -p $(CASE_DIR)/cell_units
	@$(call expect_failure,cell-units-case missing,$(call units_run,$(CASE_DIR)/cell_units/missing.odb,$(CASE_DIR)/cell_units/missing.csv,),$(CASE_DIR)/cell_units/missing.log,FAIL cell-units: no database)
	@$(call expect_failure,cell-units-case floating,$(call units_run,$(UNITS_LAYOUT),$(CASE_DIR)/cell_units/floating.csv,tests/cases/cell_units_floating.tcl),$(CASE_DIR)/cell_units/floating.log,^FAIL cell)
	@grep -q "FAIL cell-units: 2 cell" $(CASE_DIR)/cell_units/floating.log || { echo "FAIL cell-units-case: not both buffers reported"; exit 1; }
	@test ! -e $(CASE_DIR)/cell_units/floating.csv || { echo "FAIL cell-units-case: a table was written"; exit 1; }

# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------

# Tiles of the sign-off drop analysis, read from its ir folder. IR_UNITS can
# name a CSV of instance,unit that overrides the units taken from the names.
IR_DIR      ?= build/signoff/$(LEVEL)/ir
DEF         ?= $(LAYOUT_DIR)/$(TOP).def
IR_TILE     ?= 10
IR_SOURCES  ?= $(POWER_SOURCES)
IR_MAP_DIR   = $(CHECK_DIR)/ir_map
IR_MAP       = python3 scripts/ir_map.py --def $(DEF) --tile $(IR_TILE) --sources $(IR_SOURCES) \
               $(foreach m,$(SRAM_MASTERS),--lef $(PLATFORM_DIR)/lef/$(m).lef) $(if $(IR_UNITS),--units $(IR_UNITS))

.PHONY: ir-map ir-map-case ir-report-maps

ir-map:
	@rm -rf $(IR_MAP_DIR)
	@echo "Drop map of $(IR_DIR) on $(DEF)"
	@$(IR_MAP) --out $(IR_MAP_DIR) $(IR_DIR)

# The IR report's maps, from the sign-off run on the final layout, with the
# cells of each tile counted by unit
ir-report-maps:
	@$(MAKE) --no-print-directory cell-units UNITS_LAYOUT=$(DEF)
	@$(MAKE) --no-print-directory ir-map IR_UNITS=$(UNITS_CSV)
	@for rail in VDD VSS; do \
	  convert $(IR_MAP_DIR)/$${rail}_map.png -colors 64 -strip doc/cedrela_fg_drop_$$(echo $$rail | tr A-Z a-z).png || exit 1; \
	done

ir-map-case:
	@rm -rf $(CASE_DIR)/ir_map && mkdir -p $(CASE_DIR)
	@$(call expect_failure,ir-map-case,$(IR_MAP) --out $(CASE_DIR)/ir_map tests/cases/ir_garbled,$(CASE_DIR)/ir_map.log,^FAIL ir-map: .*VDD.voltage.csv line 8)

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Not one of the project checks: a figure for the run records. The tree and
# global route databases, where they are there, tell the stage of each buffer.
HOLD_DIR     = $(CHECK_DIR)/hold_buffers
HOLD_STAGES  = 4_cts 5_1_grt
hold_buffers = ODB=$(1) LIBS="$(FAST_LIBS)" SDC=$(SDC_DIR)/flow.sdc CHECK_CASE=$(2) \
               STAGES="$(foreach stage,$(HOLD_STAGES),$(stage)=$(if $(wildcard $(FLOW_RESULTS)/$(stage).odb),$(HOLD_DIR)/$(stage).names)) later=" \
               $(PNR_COMMAND) scripts/hold_buffers.tcl

.PHONY: hold-buffers hold-buffers-case
hold-buffers hold-buffers-case: THREADS = $(CHECK_THREADS)

hold-buffers:
	$(call need,hold-buffers,$(LAYOUT_ODB),placed or routed database)
	@rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR)
	@for stage in $(HOLD_STAGES); do \
	  if [ -s $(FLOW_RESULTS)/$$stage.odb ]; then \
	    ODB=$(FLOW_RESULTS)/$$stage.odb NAMES=$(HOLD_DIR)/$$stage.names $(PNR_COMMAND) scripts/hold_buffers.tcl \
	      > $(HOLD_DIR)/$$stage.log 2>&1 || { tail -5 $(HOLD_DIR)/$$stage.log; exit 1; }; \
	  fi; \
	done
	@$(call hold_buffers,$(LAYOUT_ODB),) > $(HOLD_DIR)/hold_buffers.log 2>&1; status=$$?; \
	  grep -vE "^(read|generated-by|\[INFO|\[WARNING)" $(HOLD_DIR)/hold_buffers.log; exit $$status

# A hold buffer that feeds only a loose net must stop the count
hold-buffers-case:
	$(call need,hold-buffers-case,$(LAYOUT_ODB),placed or routed database)
	@mkdir -p $(CASE_DIR)
	@$(call expect_failure,hold-buffers-case,$(call hold_buffers,$(LAYOUT_ODB),tests/cases/hold_buffer_loose.tcl),$(CASE_DIR)/hold_buffers.log,FAIL hold-buffers: .* feeds no pin)

# ----------------------------------------------------------------------------
# Clock groups
# ----------------------------------------------------------------------------

# Arrival and slack of the core clock's registers by the clock gate above
# them, at one corner. The routed layout is read with its final SPEF; the
# tree before repair (4_cts_tree) with placement estimates.
GROUPS_DIR    = $(CHECK_DIR)/clock_groups
GROUPS_CORNER ?= FF
GROUPS_LIBS    = $(if $(filter FF,$(GROUPS_CORNER)),$(FAST_LIBS),$(SYNTH_LIBS))
groups_run     = ODB=$(1) WIRES=$(2) SPEF=$(3) LIBS="$(GROUPS_LIBS)" SDC=$(SDC_DIR)/func.sdc CHECK_CASE=$(4) \
                 $(PNR_COMMAND) scripts/clock_groups.tcl

.PHONY: clock-groups clock-groups-case
clock-groups clock-groups-case: THREADS = $(CHECK_THREADS)

clock-groups:
	$(call need,clock-groups,$(ECO_FINAL).odb,routed database)
	@rm -rf $(GROUPS_DIR) && mkdir -p $(GROUPS_DIR)
	@for stage in tree final; do \
	  if [ $$stage = tree ]; then odb=$(FLOW_RESULTS)/4_cts_tree.odb; wires=placement; else odb=$(ECO_FINAL).odb; wires=spef; fi; \
	  test -s $$odb || { echo "FAIL clock-groups: no database $$odb"; exit 1; }; \
	  $(call groups_run,$$odb,$$wires,$(ECO_FINAL).spef,) > $(GROUPS_DIR)/$$stage.log 2>&1; status=$$?; \
	  grep -vE "^(read|generated-by|\[INFO|\[WARNING)" $(GROUPS_DIR)/$$stage.log; test $$status -eq 0 || exit $$status; \
	done

# A register on an undriven clock net must stop the report
clock-groups-case:
	$(call need,clock-groups-case,$(ECO_FINAL).odb,routed database)
	@mkdir -p $(CASE_DIR)
	@$(call expect_failure,clock-groups-case,$(call groups_run,$(ECO_FINAL).odb,spef,$(ECO_FINAL).spef,tests/cases/clock_group_loose.tcl),$(CASE_DIR)/clock_groups.log,FAIL clock-groups: .* is clocked by no gate)

# ----------------------------------------------------------------------------
# Power split
# ----------------------------------------------------------------------------

# Not one of the project checks: the sign-off power report of one grade by
# group and by unit, against a second report if POWER_BEFORE names one, as
# reStructuredText tables for the IR report. The macro estimates come from
# the grade's limits file.
POWER_REPORT ?= build/signoff/$(LEVEL)
POWER_BEFORE ?=
POWER_RST    ?= $(CHECK_DIR)/power_split.rst
POWER_CASE    = tests/cases/power_split_garbled
power_split   = python3 scripts/power_split.py $(1) --limits $(2) $(if $(3),--before $(3)) --rst $(4)

.PHONY: power-split power-split-case

power-split:
	@mkdir -p $(dir $(POWER_RST))
	@$(call power_split,$(POWER_REPORT),signoff/$(LEVEL).limits.toml,$(POWER_BEFORE),$(POWER_RST))

# A power table with one line whose fields ran together must stop the split
power-split-case:
	@rm -rf $(CASE_DIR)/power_split && mkdir -p $(CASE_DIR)/power_split
	@$(call expect_failure,power-split-case,$(call power_split,$(POWER_CASE),$(POWER_CASE)/limits.toml,,$(CASE_DIR)/power_split/power_split.rst),$(CASE_DIR)/power_split.log,^FAIL power-split: .*instances.tsv line 5: 5 fields)
	@test ! -e $(CASE_DIR)/power_split/power_split.rst || { echo "FAIL power-split-case: a table was written"; exit 1; }

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------

# Every check runs, and the failed ones are named at the end
project-checks project-checks-cases:
	@failed=""; \
	for check in $(if $(filter %-cases,$@),$(addsuffix -case,$(PROJECT_CHECKS)),$(PROJECT_CHECKS)); do \
	  echo "---- $$check"; \
	  begin=$$(date +%s); \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	  echo "---- $$check: $$(( $$(date +%s) - begin )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@ failed:$$failed"; exit 1; fi; \
	echo "$@ passed"

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------

# Not a check: the worst slack at the macro clock gates' enables and the
# macros' clock arrival, on the final layout at both corners
macro-gate-timing:
	$(call need,macro-gate-timing,$(ECO_FINAL).odb,final database)
	@ODB=$(ECO_FINAL).odb SPEF=$(ECO_FINAL)_func.spef SDC=$(SDC_DIR)/func.sdc SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  $(PNR_COMMAND) scripts/macro_gate_timing.tcl > $(CHECK_DIR)/macro_gate_timing.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/macro_gate_timing.log; exit 1; }
	@grep "^Macro" $(CHECK_DIR)/macro_gate_timing.log

.PHONY: macro-gate-timing
