# PROJECT CHECKS
CHECKS_DIR := $(BUILD_DIR)/checks
CHECK_MODELS := $(addprefix $(RELEASE_PREFIX)models/,fakeram_256x64.v fakeregfile_32x46.v)
PLACED_NETLIST := $(CHECKS_DIR)/scan/$(DESIGN)_placed.v
SCAN_SHIFT = python3 scripts/scan_shift.py --chains $(RELEASE_CHAINS) --lib $(LIB_FILES) --models $(CHECK_MODELS) \
    --lanes $(LANES) --netlist $(PLACED_NETLIST) --testbench $(RELEASE_PREFIX)tests/scan/scan_shift_tb.sv $(RELEASE_SPARES) \
    $(RELEASE_SCAN_HOLD)
# The four-state simulator command is set with the other tool settings.
RESET_X = python3 scripts/reset_xcheck.py --simulator "$(SIMULATOR)" --lib $(LIB_FILES) --models $(CHECK_MODELS) \
    --lanes $(LANES)
RESET_TESTS := $(RELEASE_PREFIX)tests/reset
# Release 1.1 adds the four-state run of the first table read after each reset.
FIRST_READ := $(RELEASE_FIRST_READ)
# Scan is checked on the placed design at release 1.0, and on the release's routed layout after it.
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

# The first-read run must fail on the frozen 1.0 RTL, which leaves the staged lane undefined after
# reset. A 1.x level takes the testbench from the 1.1 sources, and 2.0 its own.
FIRST_READ_BAD_TB := $(if $(FROZEN_LINE),$(ECO_SRC)/)tests/reset/first_read_tb.sv

first-read-bad: $(RELEASE_DESIGN) $(FROZEN_DESIGN) $(if $(FROZEN_LINE),$(ECO_DESIGN))
	mkdir -p $(CHECKS_DIR)
	status=0; $(RESET_X) --first-read --design $(FROZEN_DESIGN) --testbench $(FIRST_READ_BAD_TB) \
	    --work $(CHECKS_DIR)/first_read_1.0 > $(CHECKS_DIR)/first_read_1.0.txt || status=$$?; \
	    cat $(CHECKS_DIR)/first_read_1.0.txt; \
	    test $$status -eq 1 && grep -q '^FIGURE bus_first_read_misses [1-9]' $(CHECKS_DIR)/first_read_1.0.txt
	@echo "the first-read run refused the 1.0 RTL"

# A check refuses its bad input when it exits 1 with a nonzero figure; exit 2 means it could not run.
# The parities of the first flop of chain 0 are both flipped in a copy of the scan description, which
# leaves their sum and so the unload unchanged. Only the read of the loaded flop can find it.
SCAN_PARITY_BAD := $(CHECKS_DIR)/scan_parity.scan
# The reset case patches a copy of the release's own RTL, whose design file names it from the
# project root, so the patch's paths are moved into the release's source folder.
RESET_BAD_PATCH := $(CHECKS_DIR)/reset_lane_enable.patch

# Release 2.0 holds the macros' enables while scan_mode is high. The bad input is a copy of the
# layout's netlist in which each gate of that hold takes the scan_mode-low level: words must change.
SCAN_HOLD_CUT_NETLIST := $(CHECKS_DIR)/scan_hold_cut.v
scan_hold_cut = python3 tests/cases/scan_hold_cut.py $(PLACED_NETLIST) $(SCAN_HOLD_CUT_NETLIST) \
    > $(CHECKS_DIR)/scan_hold_cut_edit.txt && tail -1 $(CHECKS_DIR)/scan_hold_cut_edit.txt && { status=0; \
    $(SCAN_SHIFT) --netlist $(SCAN_HOLD_CUT_NETLIST) --description $(SCAN_DESCRIPTION) --work $(CHECKS_DIR)/scan_hold_cut \
    > $(CHECKS_DIR)/scan_hold_cut.txt || status=$$?; grep '^MISS hold' $(CHECKS_DIR)/scan_hold_cut.txt | head -5; \
    test $$status -eq 1 && grep -q '^FIGURE scan_hold_words_changed [1-9]' $(CHECKS_DIR)/scan_hold_cut.txt; }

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
	sed -E 's#^(---|\+\+\+) ([ab])/#\1 \2/$(RELEASE_PREFIX)#' tests/cases/reset_lane_enable.patch > $(RESET_BAD_PATCH)
	status=0; $(RESET_X) --design $(RELEASE_DESIGN) --testbench $(RESET_TESTS)/reset_x_tb.sv --patch $(RESET_BAD_PATCH) \
	    --work $(CHECKS_DIR)/reset_bad > $(CHECKS_DIR)/reset_bad.txt || status=$$?; \
	    test $$status -eq 1 && grep -q '^FIGURE reset_x_outputs_settled [1-9]' $(CHECKS_DIR)/reset_bad.txt
	$(if $(filter 1.2,$(RELEASE)),$(call scan_link_cut))
	$(if $(RELEASE_SCAN_HOLD),$(call scan_hold_cut))
	grep -h '^FIGURE' $(CHECKS_DIR)/scan_cut.txt $(CHECKS_DIR)/scan_swap.txt $(CHECKS_DIR)/scan_parity.txt \
	    $(CHECKS_DIR)/reset_bad.txt $(if $(RELEASE_SCAN_HOLD),$(CHECKS_DIR)/scan_hold_cut.txt)
	@echo "both checks refused their bad inputs"

# Release 1.2 links a used spare flop into the bus chain. Cutting the link out of it must fail the shift.
USED_SPARE = $$(awk '$$3 == "used" { print $$1 }' $(BUILD_DIR)/eco/metal/spare_cells.rpt)
scan_link_cut = status=0; $(SCAN_SHIFT) --description $(SCAN_DESCRIPTION) --fault cut --cut-after $(USED_SPARE) \
    --work $(CHECKS_DIR)/scan_link_cut > $(CHECKS_DIR)/scan_link_cut.txt || status=$$?; grep '^fault:' $(CHECKS_DIR)/scan_link_cut.txt; \
    test $$status -eq 1 && grep -q '^FIGURE scan_chains_failing [1-9]' $(CHECKS_DIR)/scan_link_cut.txt

# MACRO PIN SLACK
# Sign-off's own parasitics are taken when they are newer than the release layout, else those of the
# hand-off views, which the flow extracts with the same rules but without sign-off's via resistances.
# With neither, the script extracts the layout itself and times setup only.
MACRO_PIN_TSV := $(CHECKS_DIR)/macro_pin_slack.tsv
MACRO_PIN_SIGNOFF := build/signoff/$(notdir $(BUILD_DIR))/parasitics
MACRO_PIN_VIEW_SPEF := $(VIEWS_DIR)/$(DESIGN).spef
MACRO_PIN_COMPARE := python3 scripts/macro_pin_compare.py

.PHONY: macro-pin-slack macro-pin-compare-bad

macro-pin-slack: $(RELEASE_DB) scripts/macro_pin_slack.tcl
	mkdir -p $(CHECKS_DIR)
	spef=; fast_spef=; \
	    if test $(MACRO_PIN_SIGNOFF)/SS.spef -nt $(RELEASE_DEF) && test $(MACRO_PIN_SIGNOFF)/FF.spef -nt $(RELEASE_DEF); then \
	        spef=$(MACRO_PIN_SIGNOFF)/SS.spef; fast_spef=$(MACRO_PIN_SIGNOFF)/FF.spef; \
	    elif test $(MACRO_PIN_VIEW_SPEF) -nt $(RELEASE_DEF); then \
	        spef=$(MACRO_PIN_VIEW_SPEF); fast_spef=$(MACRO_PIN_VIEW_SPEF); \
	    fi; \
	    echo "parasitics: SS $${spef:-extracted from the layout}, FF $${fast_spef:-none}"; \
	    PIN_SLACK_DEF=$(RELEASE_DEF) PIN_SLACK_SPEF=$$spef PIN_SLACK_FF_SPEF=$$fast_spef PIN_SLACK_SDC=$(SDC_FILE) \
	    PIN_SLACK_TSV=$(MACRO_PIN_TSV) openroad -no_splash -exit scripts/macro_pin_slack.tcl > $(CHECKS_DIR)/macro_pin_slack.log
	awk -F'\t' '$$1 == "pin" || $$1 == "register" { count[$$1]++ } END { print count["pin"] " macro pins, " count["register"] " registers" }' \
	    $(MACRO_PIN_TSV)

# The lane 0 excerpt of release 1.2 must pass against itself, and the same excerpt with the look-ahead
# read enable 33.3 ps short, as a select and one more gate would leave it, must be refused.
macro-pin-compare-bad:
	mkdir -p $(CHECKS_DIR)
	$(MACRO_PIN_COMPARE) tests/cases/macro_pin_lane0.tsv tests/cases/macro_pin_lane0.tsv > $(CHECKS_DIR)/macro_pin_same.txt
	status=0; $(MACRO_PIN_COMPARE) tests/cases/macro_pin_lane0.tsv tests/cases/macro_pin_negative.tsv \
	    > $(CHECKS_DIR)/macro_pin_negative.txt || status=$$?; grep '^FAIL' $(CHECKS_DIR)/macro_pin_negative.txt; \
	    test $$status -eq 1 && grep -q '^FIGURE macro_pin_negative_slack 1$$' $(CHECKS_DIR)/macro_pin_negative.txt
	@echo "the macro pin compare refused the negative slack"

# The placed layout is timed with the flow's placement estimate, for a first look at the macro paths
# before the clock tree and routing.
MACRO_PIN_PLACED_TSV := $(CHECKS_DIR)/macro_pin_placed.tsv

.PHONY: macro-pin-placed

macro-pin-placed: $(BUILD_DIR)/place/$(DESIGN).odb scripts/macro_pin_slack.tcl
	mkdir -p $(CHECKS_DIR)
	PIN_SLACK_DEF=$(BUILD_DIR)/place/$(DESIGN).def PIN_SLACK_SPEF=placement PIN_SLACK_SDC=$(SDC_FILE) \
	    PIN_SLACK_TSV=$(MACRO_PIN_PLACED_TSV) openroad -no_splash -exit scripts/macro_pin_slack.tcl \
	    > $(CHECKS_DIR)/macro_pin_placed.log
	awk -F'\t' '$$1 == "pin" || $$1 == "register" { count[$$1]++ } END { print count["pin"] " macro pins, " count["register"] " registers" }' \
	    $(MACRO_PIN_PLACED_TSV)
