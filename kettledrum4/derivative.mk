# DERIVATIVE SOURCES
# The copy's design file names its sources from the project root, as sign-off reads it.
DERIVATIVE_COPY := rtl tb tests/reset tests/scan models design.json

ifneq ($(DERIVATIVE_SRC),)
ifneq ($(FROZEN_LINE),)
DERIVATIVE_PATCHES := $(sort $(wildcard eco/*.patch)) kettledrum4/1.3/rtl.patch kettledrum4/1.3/tests.patch

$(DERIVATIVE_DESIGN): $(FROZEN_STAMP) $(DERIVATIVE_PATCHES) kettledrum4/derivative.mk scripts/eco_design.py
	rm -rf $(DERIVATIVE_SRC)
	mkdir -p $(DERIVATIVE_SRC)
	cd $(FROZEN_DIR) && cp -r --parents $(DERIVATIVE_COPY) $(abspath $(DERIVATIVE_SRC))/
	for patch in $(DERIVATIVE_PATCHES); do patch -p1 --batch --quiet -d $(DERIVATIVE_SRC) -i $(CURDIR)/$$patch; done
	python3 scripts/eco_design.py $(DERIVATIVE_SRC)
else ifneq ($(FROZEN_RELEASE),)
$(DERIVATIVE_DESIGN): $(FROZEN_STAMP) kettledrum4/derivative.mk scripts/derivative_copy.py scripts/eco_design.py
	rm -rf $(DERIVATIVE_SRC)
	python3 scripts/derivative_copy.py --top $(DESIGN) --lanes $(LANES) --source $(FROZEN_DIR) --out $(DERIVATIVE_SRC) \
	    $(DERIVATIVE_COPY)
	python3 scripts/eco_design.py $(DERIVATIVE_SRC)
else
$(DERIVATIVE_DESIGN): $(shell find $(DERIVATIVE_COPY) -type f) kettledrum4/derivative.mk scripts/derivative_copy.py \
    scripts/eco_design.py
	rm -rf $(DERIVATIVE_SRC)
	python3 scripts/derivative_copy.py --top $(DESIGN) --lanes $(LANES) --out $(DERIVATIVE_SRC) $(DERIVATIVE_COPY)
	python3 scripts/eco_design.py $(DERIVATIVE_SRC)
endif

$(DERIVATIVE_RTL_FILES): $(DERIVATIVE_DESIGN) ;
endif

.PHONY: derivative-src derivative-copy-bad
derivative-src: $(DERIVATIVE_DESIGN)

# The copy script must stop on a testbench whose lane count it cannot place exactly once, here a
# scan testbench with its LANES line doubled.
DERIVATIVE_BAD_DIR := $(BUILD_DIR)/derivative_bad

derivative-copy-bad: scripts/derivative_copy.py
	rm -rf $(DERIVATIVE_BAD_DIR)
	mkdir -p $(DERIVATIVE_BAD_DIR)/source/tests
	cp -r rtl tb models design.json $(DERIVATIVE_BAD_DIR)/source/
	cp -r tests/reset tests/scan $(DERIVATIVE_BAD_DIR)/source/tests/
	sed -i '/^\s*parameter\s\+int\s\+LANES\s*=/p' $(DERIVATIVE_BAD_DIR)/source/tests/scan/scan_shift_tb.sv
	! cmp -s tests/scan/scan_shift_tb.sv $(DERIVATIVE_BAD_DIR)/source/tests/scan/scan_shift_tb.sv
	status=0; python3 scripts/derivative_copy.py --top kettledrum4 --lanes 4 --source $(DERIVATIVE_BAD_DIR)/source \
	    --out $(DERIVATIVE_BAD_DIR)/copy $(DERIVATIVE_COPY) > $(DERIVATIVE_BAD_DIR)/copy.log 2>&1 || status=$$?; \
	    cat $(DERIVATIVE_BAD_DIR)/copy.log; \
	    test $$status -eq 1 && grep -q 'scan_shift_tb.sv: 2 matches of .*expected exactly one' $(DERIVATIVE_BAD_DIR)/copy.log
	@echo "the derivative copy refused the doubled lane count"
