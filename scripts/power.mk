# IDLE POWER
POWER_DIR := $(BUILD_DIR)/power
POWER_LAYOUT ?= $(RELEASE_DIR)
POWER_LIBS = $(subst _SS_,_TT_,$(LIB_FILES))
POWER_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(RELEASE_DESIGN)"))["clocks"][0]["period_ns"])')
IDLE_POWER = python3 scripts/idle_power.py --def $(POWER_LAYOUT)/$(DESIGN).def --lib $(POWER_LIBS) \
    --models $(CHECK_MODELS) --sdc constraints/func.sdc \
    --rules $(PLATFORM_DIR)/rcx_patterns.rules --period-ns $(POWER_PERIOD) \
    --testbench $(RELEASE_PREFIX)tb/kettledrum_ref_pkg.sv $(RELEASE_PREFIX)tb/kettledrum_tb.sv

.PHONY: idle-power idle-power-bad

idle-power: $(RELEASE_DB) $(RELEASE_DESIGN)
	mkdir -p $(POWER_DIR)/final
	$(IDLE_POWER) --work $(POWER_DIR)/final | tee $(POWER_DIR)/final/idle_power.txt

# The open lane gates pass only when the script exits 1 with a failed ratio. Exit 2 means it could not run.
idle-power-bad: $(RELEASE_DESIGN)
	mkdir -p $(POWER_DIR)/bad
	status=0; $(IDLE_POWER) --tie tests/cases/power_lane_gates_open.txt --work $(POWER_DIR)/bad \
	    > $(POWER_DIR)/bad/idle_power.txt || status=$$?; \
	    cat $(POWER_DIR)/bad/idle_power.txt; \
	    test $$status -eq 1 && grep -q '^IDLE POWER FAIL' $(POWER_DIR)/bad/idle_power.txt
	@echo "the idle power check refused the open lane gates"

# POWER BREAKDOWN
# The breakdown reads a finished sign-off run of the release layout, by default the level's whole run;
# a run with --only power is enough. clk_sm is a quarter of clk_core.
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_BREAKDOWN_DIR ?= $(POWER_DIR)/breakdown
POWER_CLOCKS := clk_core=1.4e9 clk_sm=3.5e8 hclk=4e8
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --signoff $(POWER_SIGNOFF) --def $(RELEASE_DEF) \
    --lef $(SC_LEFS) $(MACRO_LEFS) --clock-hz $(POWER_CLOCKS)
POWER_BAD_DIR := $(POWER_BREAKDOWN_DIR)/bad

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	mkdir -p $(POWER_BREAKDOWN_DIR)
	$(POWER_BREAKDOWN) --out $(POWER_BREAKDOWN_DIR)

# One flop renamed into an unknown lane unit must end in exit 1, and one damaged number in exit 2.
power-breakdown-bad:
	mkdir -p $(POWER_BAD_DIR)
	sed -f tests/cases/power_unknown_unit.sed $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_BAD_DIR)/unknown_unit.tsv
	sed -f tests/cases/power_damaged_line.sed $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_BAD_DIR)/damaged_line.tsv
	! cmp -s $(POWER_SIGNOFF)/power/instances.tsv $(POWER_BAD_DIR)/unknown_unit.tsv
	! cmp -s $(POWER_SIGNOFF)/power/instances.tsv $(POWER_BAD_DIR)/damaged_line.tsv
	status=0; $(POWER_BREAKDOWN) --instances $(POWER_BAD_DIR)/unknown_unit.tsv --out $(POWER_BAD_DIR)/unknown_unit \
	    > $(POWER_BAD_DIR)/unknown_unit.txt || status=$$?; \
	    grep '^FAIL\|^POWER BREAKDOWN' $(POWER_BAD_DIR)/unknown_unit.txt; \
	    test $$status -eq 1 && grep -q '^FAIL .*unknown lane unit u_cordic_spare' $(POWER_BAD_DIR)/unknown_unit.txt
	status=0; $(POWER_BREAKDOWN) --instances $(POWER_BAD_DIR)/damaged_line.tsv --out $(POWER_BAD_DIR)/damaged_line \
	    > $(POWER_BAD_DIR)/damaged_line.txt || status=$$?; \
	    cat $(POWER_BAD_DIR)/damaged_line.txt; \
	    test $$status -eq 2 && grep -q '^ERROR .*unparsed number' $(POWER_BAD_DIR)/damaged_line.txt
	@echo "the power breakdown refused the unknown unit and the damaged line"
