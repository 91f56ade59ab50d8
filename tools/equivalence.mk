# ============================================================================
# equivalence.mk   equivalence of the placed netlist with the RTL
# ============================================================================

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real build folder with its inputs one folder below. The macros
# are boxes, compared at their pins.
EQ_DIR   = $(realpath $(BUILD))/equivalence
EQ_INPUT = $(EQ_DIR)/inputs
EQ_LIBS  = $(filter-out $(foreach m,$(SRAM_MASTERS),%/$(m).lib),$(SYNTH_LIBS))

equivalence: $(FLOW_RESULTS)/3_place.def $(LAYOUT_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_INPUT)
	$(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	  $(foreach m,$(SRAM_MASTERS),--blackbox $(m)) --findings $(EQ_INPUT)/reference.findings \
	  -o $(EQ_INPUT)/reference.v $(LAYOUT_RTL) $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/verilog/$(m).v) \
	  > $(EQ_DIR)/reference.log 2>&1 || { tail $(EQ_DIR)/reference.log; exit 1; }
	ODB=$(FLOW_RESULTS)/3_place.odb NETLIST=$(EQ_INPUT)/placed.v $(PNR_COMMAND) flow/equivalence_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	cp -r $(LAYOUT_SYNTH)/stages $(EQ_INPUT)/stages
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/placed.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, pclk]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 $(EQ_DIR)/run.log; \
	  test $$status -eq 0 || { echo "eqcheck exit $$status"; exit 1; }

comma := ,
