# CLOCK REPORT
CLOCK_DIR := $(BUILD_DIR)/clock
CLOCK_DEF ?= $(RELEASE_DEF)
CLOCK_REPORT = python3 scripts/clock_report.py --def $(CLOCK_DEF) --sdc constraints/func.sdc \
    --shift-sdc constraints/shift.sdc --bus-pattern '$(BUS_REGION_PATTERN)' --lib $(LIB_FILES) \
    --tech-lef $(TECH_LEF) --lef $(SC_LEFS) $(MACRO_LEFS) --rules $(PLATFORM_DIR)/rcx_patterns.rules --lanes $(LANES)

.PHONY: clock-report clock-report-bad

clock-report:
	mkdir -p $(CLOCK_DIR)
	$(CLOCK_REPORT) --work $(CLOCK_DIR) | tee $(CLOCK_DIR)/clock_report.txt

# The bad layout passes only when the report exits 1 with a failed gate spread in func and a failed clk_scan
# skew in shift. Exit 2 means it could not run.
clock-report-bad:
	mkdir -p $(CLOCK_DIR)/bad
	status=0; $(CLOCK_REPORT) --patch tests/cases/clock_slow_lane_gate.tcl --work $(CLOCK_DIR)/bad \
	    > $(CLOCK_DIR)/bad/clock_report.txt || status=$$?; \
	    cat $(CLOCK_DIR)/bad/clock_report.txt; \
	    test $$status -eq 1 && grep -q '^FAIL gate_arrival_spread_ss_ps' $(CLOCK_DIR)/bad/clock_report.txt \
	    && grep -q '^FAIL clock_skew_clk_scan_ss_ps' $(CLOCK_DIR)/bad/clock_report.txt
	@echo "the clock report refused the slow lane gate"
