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
