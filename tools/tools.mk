# Both tools run on exactly 8 threads, so a run repeats exactly.
SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_splash -exit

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
	grep -E 'ERROR|\[WARNING (PDN|PPL|DPL|GPL|RSZ)' $(BUILD_DIR)/$*/run.log | sort | uniq -c | head -20 || true
