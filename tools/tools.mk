# Both tools run on exactly 8 threads, so a run repeats exactly.
SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_splash -exit
SIMULATOR := poppy sim
VERILATE := poppy verilate
# The layout scripts take the tool's own repair commands from this file.
export LAYOUT_TOOL_TCL := tools/layout.tcl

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

equiv: $(RELEASE_NETLIST)
	mkdir -p $(BUILD_DIR)/equiv
	{ echo "input_paths:"; \
	  echo "  - ['$(RELEASE_SYNTH)/reference.v', '$(RELEASE_SYNTH)/reference.v.boxes']"; \
	  echo "  - ['$(RELEASE_SYNTH)/$(DESIGN).v', '$(RELEASE_SYNTH)/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(call quoted_list,$(LIB_FILES))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "control_rule: off"; \
	  echo "clock: [$(call quoted_list,$(EQUIV_CLOCKS))]"; \
	  echo "hints: ['$(RELEASE_SYNTH)/stages']"; \
	  echo "report_json: equiv/report.json"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; } > $(BUILD_DIR)/equiv/job.yaml
	cd $(EQUIV_DIR); status=0; eqcheck --config equiv/job.yaml > equiv/equiv.log 2>&1 || status=$$?; \
	    tail -5 equiv/equiv.log; exit $$status

# ROUTED NETLIST
# The chains end on scan_out, which the RTL ties low, so that port is taken off the reference and off
# a copy of the routed netlist. scan_en is held low for the functional mode. scan_mode stays free,
# because it only selects clk_scan at both clock roots and the proof holds for either clock.
EQUIV_FINAL_DIR = $(BUILD_DIR)/equiv_final
EQUIV_REMOVED_PORTS = scan_out
EQUIV_FINAL_BAD = tests/cases/equiv_scan_data_swap.sed

equiv_final_job = \
	{ echo "input_paths:"; \
	  echo "  - ['equiv_final/reference.v', 'equiv_final/reference.v.boxes']"; \
	  echo "  - ['equiv_final/$(1)', 'equiv_final/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(call quoted_list,$(LIB_FILES))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "control_rule: off"; \
	  echo "clock: [$(call quoted_list,$(EQUIV_CLOCKS))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['$(RELEASE_SYNTH)/stages']"; \
	  echo "report_json: equiv_final/$(2)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; }

# write_verilog lists one port a line, so a removed port loses its comma in the header and its
# output declaration turns into a wire of the same width.
port_to_wire = s/,\s*$(1)(?=[,)])// or die "$(1) not in the port list\n"; \
    s/^ output (\[\d+:\d+\] )?$(1);/ wire $${1}$(1);/m or die "$(1) is not an output\n";

$(EQUIV_FINAL_DIR)/reference.v: $(RELEASE_NETLIST)
	mkdir -p $(@D)
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(LIB_FILES)) -G LANES=$(LANES) --threads $(THREADS) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(@D)/reference.findings \
	    -o $@ $(RELEASE_RTL_FILES) 2> $(@D)/reference.log

$(EQUIV_FINAL_DIR)/$(DESIGN)_routed.v: $(RELEASE_DB) scripts/final_netlist.tcl
	mkdir -p $(@D)
	FINAL_DEF=$(RELEASE_DEF) NETLIST_OUT=$@ \
	    openroad -no_splash -exit scripts/final_netlist.tcl > $(@D)/netlist.log
	grep '^removed' $(@D)/netlist.log

# A spare flop that a metal-only change put to use keeps its own name in the layout, so the copy
# swaps its name with that of the register whose function it holds, as the spare list gives.
$(EQUIV_FINAL_DIR)/$(DESIGN).v: $(EQUIV_FINAL_DIR)/$(DESIGN)_routed.v $(RELEASE_SPARE_LIST) scripts/spare_names.py
	$(if $(RELEASE_SPARE_LIST),python3 scripts/spare_names.py --spare-list $(RELEASE_SPARE_LIST) --netlist $< \
	    --out $(@D)/$(DESIGN)_named.v)
	perl -0pe '$(foreach port,$(EQUIV_REMOVED_PORTS),$(call port_to_wire,$(port)))' \
	    $(if $(RELEASE_SPARE_LIST),$(@D)/$(DESIGN)_named.v,$<) > $@

equiv-final: $(EQUIV_FINAL_DIR)/reference.v $(EQUIV_FINAL_DIR)/$(DESIGN).v
	$(call equiv_final_job,$(DESIGN).v,report.json) > $(EQUIV_FINAL_DIR)/job.yaml
	cd $(EQUIV_DIR); status=0; eqcheck --config equiv_final/job.yaml > equiv_final/equiv.log 2>&1 || status=$$?; \
	    tail -5 equiv_final/equiv.log; exit $$status

# The bad copy must end in exit 1 with a difference reported. No answer (exit 2), a refused input
# or a copy that the sed script left unchanged fails this target too.
equiv-final-bad: $(EQUIV_FINAL_DIR)/reference.v $(EQUIV_FINAL_DIR)/$(DESIGN).v $(EQUIV_FINAL_BAD)
	sed -E -f $(EQUIV_FINAL_BAD) $(EQUIV_FINAL_DIR)/$(DESIGN).v > $(EQUIV_FINAL_DIR)/$(DESIGN)_bad.v
	status=0; diff $(EQUIV_FINAL_DIR)/$(DESIGN).v $(EQUIV_FINAL_DIR)/$(DESIGN)_bad.v || status=$$?; test $$status -eq 1
	$(call equiv_final_job,$(DESIGN)_bad.v,report_bad.json) > $(EQUIV_FINAL_DIR)/job_bad.yaml
	cd $(EQUIV_DIR); status=0; eqcheck --config equiv_final/job_bad.yaml > equiv_final/equiv_bad.log 2>&1 || status=$$?; \
	    tail -5 equiv_final/equiv_bad.log; test $$status -eq 1 && grep 'Found difference for' equiv_final/equiv_bad.log
	@echo "the routed netlist check refused its bad input"

.PHONY: equiv-final equiv-final-bad

# CORDIC PROOF PROGRAM
# The sources $(2), the pair wrapper, both CORDICs and the harness, become one program,
# $(1)/cordic_proof. The folder also holds the simulator's own files.
cordic_proof_program = $(VERILATE) --cc --exe --build -j 8 --top-module cordic_pair --Mdir $(1) \
    -CFLAGS -O2 -CFLAGS -std=c++17 -o cordic_proof $(2)

# RELEASE 1.1 SYNTHESIS
# The patched RTL goes through the same script and settings as the base, so that unchanged logic
# keeps its structure and the ECO copies only the cones that the change reaches.
$(ECO_NETLIST): $(ECO_DESIGN) tools/synth.tcl $(SDC_FILE)
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(@D) $(SYNTH) tools/synth.tcl 2> $(@D)/synth.log
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(LIB_FILES)) -G LANES=$(LANES) --threads $(THREADS) \
	    --findings $(@D)/reference.findings -o $(@D)/reference.v $(ECO_RTL_FILES) 2> $(@D)/reference.log
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# ECO STAGE
$(ECO_LAYOUT): $(ECO_LAYOUT_DIR)/inputs.sha
	sha256sum --check --quiet eco/base.sha256 || { echo "the base layout is not the released 1.0 layout"; exit 1; }
	ECO_MODE=functional ECO_START=final ECO_STAGE=$(ECO_STAGE) ECO_PATCH=$(ECO_PATCH) \
	    $(PNR) -log $(ECO_LAYOUT_DIR)/run.log flow/eco.tcl > /dev/null
	grep -E 'ERROR|\[WARNING (DPL|RSZ|GRT|DRT|ANT)' $(ECO_LAYOUT_DIR)/run.log | sort | uniq -c | head -20 || true

$(METAL_LAYOUT): $(METAL_DIR)/inputs.sha
	sha256sum --check --quiet eco/base_1_1.sha256 || { echo "the base layout is not the released 1.1 layout"; exit 1; }
	rm -rf $(METAL_DIR)/paths
	ECO_MODE=metal ECO_START=$(ECO_STAGE) ECO_STAGE=$(METAL_STAGE) ECO_PATCH=$(METAL_PATCH) \
	    $(PNR) -log $(METAL_DIR)/run.log flow/eco.tcl > /dev/null
	grep -E 'ERROR|\[WARNING (DPL|RSZ|GRT|DRT|ANT)' $(METAL_DIR)/run.log | sort | uniq -c | head -20 || true
	test ! -e $(METAL_DIR)/paths/pins.txt || ECO_STAGE=$(METAL_STAGE) $(PNR) -log $(METAL_DIR)/paths.log flow/eco_paths.tcl > /dev/null
