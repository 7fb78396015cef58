# Both tools run on exactly 8 threads, so a run repeats exactly.
SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_splash -exit
SIMULATOR := poppy sim

# SYNTHESIS
$(NETLIST): $(BUILD_DIR)/synth/inputs.sha
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH) tools/synth.tcl 2> $(SYNTH_DIR)/synth.log
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(LIB_FILES)) -G LANES=$(LANES) --threads $(THREADS) \
	    --findings $(SYNTH_DIR)/reference.findings -o $(SYNTH_DIR)/reference.v $(RTL_FILES) 2> $(SYNTH_DIR)/reference.log
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# LAYOUT
$(BUILD_DIR)/%/$(DESIGN).odb: $(BUILD_DIR)/%/inputs.sha
	$(PNR) -log $(BUILD_DIR)/$*/run.log flow/$*.tcl > /dev/null
	grep -E 'ERROR|\[WARNING (PDN|PPL|DPL|GPL|RSZ|CTS|GRT|DRT|ANT)' $(BUILD_DIR)/$*/run.log | sort | uniq -c | head -20 || true

# EQUIVALENCE
empty :=
space := $(empty) $(empty)
comma := ,
# The checker refuses paths through the build link and inputs in its own folder, so it runs in the
# real build folder with the netlists one level down.
EQUIV_DIR = $(realpath $(BUILD_DIR))
EQUIV_CLOCKS = clk_core hclk clk_scan
quoted_list = $(subst $(space),$(comma) ,$(foreach item,$(strip $(1)),'$(item)'))

equiv: $(NETLIST)
	mkdir -p $(BUILD_DIR)/equiv
	{ echo "input_paths:"; \
	  echo "  - ['synth/reference.v', 'synth/reference.v.boxes']"; \
	  echo "  - ['synth/$(DESIGN).v', 'synth/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(call quoted_list,$(LIB_FILES))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "control_rule: off"; \
	  echo "clock: [$(call quoted_list,$(EQUIV_CLOCKS))]"; \
	  echo "hints: ['synth/stages']"; \
	  echo "report_json: equiv/report.json"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; } > $(BUILD_DIR)/equiv/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config equiv/job.yaml > equiv/equiv.log 2>&1; \
	    status=$$?; tail -5 equiv/equiv.log; exit $$status
