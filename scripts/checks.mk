# PROJECT CHECKS
CHECKS_DIR := $(BUILD_DIR)/checks
CHECK_MODELS := models/fakeram_256x64.v models/fakeregfile_32x46.v
PLACED_NETLIST := $(CHECKS_DIR)/scan/$(DESIGN)_placed.v
SCAN_SHIFT = python3 scripts/scan_shift.py --chains $(RELEASE_CHAINS) --lib $(LIB_FILES) --models $(CHECK_MODELS) \
    --lanes $(LANES) --netlist $(PLACED_NETLIST) --testbench $(RELEASE_SOURCES)/tests/scan/scan_shift_tb.sv $(RELEASE_SPARES)
# The four-state simulator command is set with the other tool settings.
RESET_X = python3 scripts/reset_xcheck.py --simulator "$(SIMULATOR)" --lib $(LIB_FILES) --models $(CHECK_MODELS) \
    --lanes $(LANES)
RESET_TESTS := $(RELEASE_SOURCES)/tests/reset
# Release 1.1 adds the four-state run of the first table read after each reset.
FIRST_READ := $(RELEASE_FIRST_READ)
# Scan is checked on the placed 1.0 design, and on the release's routed layout once there is an ECO.
SCAN_DEF := $(if $(FIRST_READ),$(RELEASE_DEF),$(BUILD_DIR)/place/$(DESIGN).def)

.PHONY: scan-shift reset-x reset-x-synth checks-bad first-read-bad

$(PLACED_NETLIST): $(SCAN_DEF) scripts/scan_shift.tcl
	mkdir -p $(@D)
	PLACED_DEF=$(SCAN_DEF) NETLIST_OUT=$@ \
	    openroad -no_splash -exit scripts/scan_shift.tcl > $(@D)/netlist.log

scan-shift: $(PLACED_NETLIST) $(RELEASE_DESIGN) $(SCAN_DESCRIPTION)
	$(SCAN_SHIFT) --description $(SCAN_DESCRIPTION) --work $(CHECKS_DIR)/scan | tee $(CHECKS_DIR)/scan_shift.txt

reset-x: $(RELEASE_DESIGN)
	mkdir -p $(CHECKS_DIR)
	$(RESET_X) --design $(RELEASE_DESIGN) --testbench $(RESET_TESTS)/reset_x_tb.sv --work $(CHECKS_DIR)/reset \
	    | tee $(CHECKS_DIR)/reset_x.txt
	$(if $(FIRST_READ),$(RESET_X) --first-read --design $(RELEASE_DESIGN) --testbench $(RESET_TESTS)/first_read_tb.sv \
	    --work $(CHECKS_DIR)/first_read | tee $(CHECKS_DIR)/first_read.txt)

reset-x-synth: $(RELEASE_NETLIST) $(RELEASE_DESIGN)
	mkdir -p $(CHECKS_DIR)
	$(RESET_X) --netlist $(RELEASE_NETLIST) --testbench $(RESET_TESTS)/reset_x_tb.sv --work $(CHECKS_DIR)/reset_synth \
	    | tee $(CHECKS_DIR)/reset_x_synth.txt
	$(if $(FIRST_READ),$(RESET_X) --first-read --netlist $(RELEASE_NETLIST) --testbench $(RESET_TESTS)/first_read_tb.sv \
	    --work $(CHECKS_DIR)/first_read_synth | tee $(CHECKS_DIR)/first_read_synth.txt)

# The first-read run must fail on the 1.0 RTL, which leaves the staged lane undefined after reset.
first-read-bad: $(RELEASE_DESIGN)
	mkdir -p $(CHECKS_DIR)
	status=0; $(RESET_X) --first-read --design design.json --testbench $(ECO_SRC)/tests/reset/first_read_tb.sv \
	    --work $(CHECKS_DIR)/first_read_1.0 > $(CHECKS_DIR)/first_read_1.0.txt || status=$$?; \
	    cat $(CHECKS_DIR)/first_read_1.0.txt; \
	    test $$status -eq 1 && grep -q '^FIGURE bus_first_read_misses [1-9]' $(CHECKS_DIR)/first_read_1.0.txt
	@echo "the first-read run refused the 1.0 RTL"

# A check refuses its bad input when it exits 1 with a nonzero figure; exit 2 means it could not run.
# The parities of the first flop of chain 0 are both flipped in a copy of the scan description, which
# leaves their sum and so the unload unchanged. Only the read of the loaded flop can find it.
SCAN_PARITY_BAD := $(CHECKS_DIR)/scan_parity.scan

checks-bad: $(PLACED_NETLIST) $(RELEASE_DESIGN) $(SCAN_DESCRIPTION)
	status=0; $(SCAN_SHIFT) --description $(SCAN_DESCRIPTION) --fault cut --work $(CHECKS_DIR)/scan_cut \
	    > $(CHECKS_DIR)/scan_cut.txt || status=$$?; \
	    test $$status -eq 1 && grep -q '^FIGURE scan_chains_failing [1-9]' $(CHECKS_DIR)/scan_cut.txt
	status=0; $(SCAN_SHIFT) --description $(SCAN_DESCRIPTION) --fault swap --work $(CHECKS_DIR)/scan_swap \
	    > $(CHECKS_DIR)/scan_swap.txt || status=$$?; \
	    test $$status -eq 1 && grep -q '^FIGURE scan_chains_failing [1-9]' $(CHECKS_DIR)/scan_swap.txt
	awk '$$1 == "chain" { chain = $$2 } chain == "0" && $$2 == "flop" && !done { $$5 = 1 - $$5; $$6 = 1 - $$6; done = 1 } \
	    { print }' $(SCAN_DESCRIPTION) > $(SCAN_PARITY_BAD)
	! cmp -s $(SCAN_DESCRIPTION) $(SCAN_PARITY_BAD)
	status=0; $(SCAN_SHIFT) --description $(SCAN_PARITY_BAD) --work $(CHECKS_DIR)/scan_parity \
	    > $(CHECKS_DIR)/scan_parity.txt || status=$$?; grep '^MISS' $(CHECKS_DIR)/scan_parity.txt; \
	    test $$status -eq 1 && grep -q '^FIGURE scan_loaded_flops_wrong [1-9]' $(CHECKS_DIR)/scan_parity.txt
	status=0; $(RESET_X) --patch tests/cases/reset_lane_enable.patch --work $(CHECKS_DIR)/reset_bad \
	    > $(CHECKS_DIR)/reset_bad.txt || status=$$?; \
	    test $$status -eq 1 && grep -q '^FIGURE reset_x_outputs_settled [1-9]' $(CHECKS_DIR)/reset_bad.txt
	$(if $(filter 1.2,$(RELEASE)),$(call scan_link_cut))
	grep -h '^FIGURE' $(CHECKS_DIR)/scan_cut.txt $(CHECKS_DIR)/scan_swap.txt $(CHECKS_DIR)/scan_parity.txt \
	    $(CHECKS_DIR)/reset_bad.txt
	@echo "both checks refused their bad inputs"

# Release 1.2 links a used spare flop into the bus chain. Cutting the link out of it must fail the shift.
USED_SPARE = $$(awk '$$3 == "used" { print $$1 }' $(BUILD_DIR)/eco/metal/spare_cells.rpt)
scan_link_cut = status=0; $(SCAN_SHIFT) --description $(SCAN_DESCRIPTION) --fault cut --cut-after $(USED_SPARE) \
    --work $(CHECKS_DIR)/scan_link_cut > $(CHECKS_DIR)/scan_link_cut.txt || status=$$?; grep '^fault:' $(CHECKS_DIR)/scan_link_cut.txt; \
    test $$status -eq 1 && grep -q '^FIGURE scan_chains_failing [1-9]' $(CHECKS_DIR)/scan_link_cut.txt
