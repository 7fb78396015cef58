# PROJECT CHECKS
CHECKS_DIR := build/checks
CHECK_MODELS := models/fakeram_256x64.v models/fakeregfile_32x46.v
PLACED_NETLIST := $(CHECKS_DIR)/scan/$(DESIGN)_placed.v
CHAIN_REPORT := $(BUILD_DIR)/scan_stitch/chains.rpt
SCAN_SHIFT = python3 scripts/scan_shift.py --chains $(CHAIN_REPORT) --lib $(LIB_FILES) --models $(CHECK_MODELS) \
    --lanes $(LANES) --netlist $(PLACED_NETLIST)
# The four-state simulator command is set with the other tool settings.
RESET_X = python3 scripts/reset_xcheck.py --simulator "$(SIMULATOR)" --lib $(LIB_FILES) --models $(CHECK_MODELS) \
    --lanes $(LANES)

.PHONY: scan-shift reset-x reset-x-synth checks-bad

$(PLACED_NETLIST): $(BUILD_DIR)/place/$(DESIGN).odb scripts/scan_shift.tcl
	mkdir -p $(@D)
	PLACED_DEF=$(BUILD_DIR)/place/$(DESIGN).def NETLIST_OUT=$@ \
	    openroad -no_splash -exit scripts/scan_shift.tcl > $(@D)/netlist.log

scan-shift: $(PLACED_NETLIST)
	$(SCAN_SHIFT) --work $(CHECKS_DIR)/scan | tee $(CHECKS_DIR)/scan_shift.txt

reset-x:
	mkdir -p $(CHECKS_DIR)
	$(RESET_X) --work $(CHECKS_DIR)/reset | tee $(CHECKS_DIR)/reset_x.txt

reset-x-synth: $(NETLIST)
	mkdir -p $(CHECKS_DIR)
	$(RESET_X) --netlist $(NETLIST) --work $(CHECKS_DIR)/reset_synth | tee $(CHECKS_DIR)/reset_x_synth.txt

# A check refuses its bad input when it exits 1 with a nonzero figure; exit 2 means it could not run.
checks-bad: $(PLACED_NETLIST)
	status=0; $(SCAN_SHIFT) --fault cut --work $(CHECKS_DIR)/scan_cut > $(CHECKS_DIR)/scan_cut.txt || status=$$?; \
	    test $$status -eq 1 && grep -q '^FIGURE scan_chains_failing [1-9]' $(CHECKS_DIR)/scan_cut.txt
	status=0; $(SCAN_SHIFT) --fault swap --work $(CHECKS_DIR)/scan_swap > $(CHECKS_DIR)/scan_swap.txt || status=$$?; \
	    test $$status -eq 1 && grep -q '^FIGURE scan_chains_failing [1-9]' $(CHECKS_DIR)/scan_swap.txt
	status=0; $(RESET_X) --patch tests/cases/reset_lane_enable.patch --work $(CHECKS_DIR)/reset_bad \
	    > $(CHECKS_DIR)/reset_bad.txt || status=$$?; \
	    test $$status -eq 1 && grep -q '^FIGURE reset_x_outputs_settled [1-9]' $(CHECKS_DIR)/reset_bad.txt
	grep -h '^FIGURE' $(CHECKS_DIR)/scan_cut.txt $(CHECKS_DIR)/scan_swap.txt $(CHECKS_DIR)/reset_bad.txt
	@echo "both checks refused their bad inputs"
