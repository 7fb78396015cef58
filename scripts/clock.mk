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

# LOCAL GATES
# Every local clock gate must hang on a net of its own lane's tree, at most LOCAL_GATE_LEVELS buffers
# above a leaf, and drive register clock pins only. A layout built with LOCAL_GATES must hold at
# least one.
LOCAL_GATE_DIR := $(CLOCK_DIR)/local_gates
LOCAL_GATE_CHECK = python3 scripts/local_gates.py --tech-lef $(TECH_LEF) --lef $(SC_LEFS) $(MACRO_LEFS) \
    --lib $(LIB_FILES) --lanes $(LANES) --levels $(LOCAL_GATE_LEVELS) $(if $(LOCAL_GATES),--require-gates)
LOCAL_GATE_BAD_DEF := $(LOCAL_GATE_DIR)/bad/on_branch.def
LOCAL_GATE_HIGH_DEF := $(LOCAL_GATE_DIR)/bad/too_high.def

.PHONY: local-gates local-gates-bad

local-gates:
	mkdir -p $(LOCAL_GATE_DIR)
	$(LOCAL_GATE_CHECK) --def $(CLOCK_DEF) --work $(LOCAL_GATE_DIR) | tee $(LOCAL_GATE_DIR)/local_gates.txt

# Two bad layouts, copies with the first local gate moved onto the branch net of its lane gate and
# onto the output of its lane tree's first buffer, pass only when the check exits 1 on that gate.
local-gates-bad:
	mkdir -p $(LOCAL_GATE_DIR)/bad
	BAD_TECH_LEF=$(TECH_LEF) BAD_LEFS="$(SC_LEFS) $(MACRO_LEFS)" BAD_IN_DEF=$(CLOCK_DEF) BAD_OUT_DEF=$(LOCAL_GATE_BAD_DEF) \
	    openroad -no_splash -exit tests/cases/local_gate_on_branch.tcl > $(LOCAL_GATE_DIR)/bad/copy.log
	grep 'moved onto' $(LOCAL_GATE_DIR)/bad/copy.log
	status=0; $(LOCAL_GATE_CHECK) --def $(LOCAL_GATE_BAD_DEF) --work $(LOCAL_GATE_DIR)/bad \
	    > $(LOCAL_GATE_DIR)/bad/local_gates.txt || status=$$?; \
	    cat $(LOCAL_GATE_DIR)/bad/local_gates.txt; \
	    test $$status -eq 1 && grep -q '^FAIL .* hangs on the trunk or branch net' $(LOCAL_GATE_DIR)/bad/local_gates.txt
	BAD_TECH_LEF=$(TECH_LEF) BAD_LEFS="$(SC_LEFS) $(MACRO_LEFS)" BAD_IN_DEF=$(CLOCK_DEF) BAD_OUT_DEF=$(LOCAL_GATE_HIGH_DEF) \
	    openroad -no_splash -exit tests/cases/local_gate_too_high.tcl > $(LOCAL_GATE_DIR)/bad/copy_high.log
	grep 'moved onto' $(LOCAL_GATE_DIR)/bad/copy_high.log
	status=0; $(LOCAL_GATE_CHECK) --def $(LOCAL_GATE_HIGH_DEF) --work $(LOCAL_GATE_DIR)/bad_high \
	    > $(LOCAL_GATE_DIR)/bad/local_gates_high.txt || status=$$?; \
	    cat $(LOCAL_GATE_DIR)/bad/local_gates_high.txt; \
	    test $$status -eq 1 && grep -q '^FAIL .* buffers above the nearest leaf, more than' $(LOCAL_GATE_DIR)/bad/local_gates_high.txt
	@echo "the local gate check refused the gate on a branch net and the gate too far above the leaves"

# CLOCK SLEW UNDER THE LOCAL GATE ECO
# The layout that the local gate ECO starts from and the released layout are measured at TT as in the
# ECO stage (flow/clock_slew.tcl), one session each, and held to its rule (flow/clock_slew.py): no
# gate that the ECO hung again may raise the worst slew at its registers or put more of them over
# the limit, and the worst slew and the count of pins over the limit may not rise.
LOCAL_GATE_SLEW_DIR := $(CLOCK_DIR)/local_gate_slew
LOCAL_GATE_SLEW_BEFORE ?= $(BUILD_DIR)/trunk_eco/$(DESIGN).def
LOCAL_GATE_SLEW_AFTER ?= $(CLOCK_DEF)
slew_session = SLEW_DEF=$(1) SLEW_TSV=$(LOCAL_GATE_SLEW_DIR)/$(2)/slew.tsv \
    openroad -no_splash -threads 4 -exit flow/clock_slew.tcl > $(LOCAL_GATE_SLEW_DIR)/$(2)/slew.log 2>&1
slew_compare = python3 flow/clock_slew.py --before $(LOCAL_GATE_SLEW_DIR)/$(1)/slew.tsv \
    --after $(LOCAL_GATE_SLEW_DIR)/$(2)/slew.tsv --limit $(CLOCK_SLEW_LIMIT)

.PHONY: local-gate-slew local-gate-slew-bad

local-gate-slew:
	mkdir -p $(LOCAL_GATE_SLEW_DIR)/before $(LOCAL_GATE_SLEW_DIR)/after
	rm -f $(LOCAL_GATE_SLEW_DIR)/*/slew.tsv
	status=0; { $(call slew_session,$(LOCAL_GATE_SLEW_BEFORE),before); } & before=$$!; \
	    $(call slew_session,$(LOCAL_GATE_SLEW_AFTER),after) || status=1; wait $$before || status=1; \
	    if [ $$status -ne 0 ]; then tail -n 3 $(LOCAL_GATE_SLEW_DIR)/*/slew.log; exit 2; fi
	$(call slew_compare,before,after) | tee $(LOCAL_GATE_SLEW_DIR)/local_gate_slew.txt

# The layout from before the ECO, taken as the result of an ECO on the released layout, passes only
# when the comparison exits 1 and refuses a gate.
local-gate-slew-bad:
	test -f $(LOCAL_GATE_SLEW_DIR)/before/slew.tsv && test -f $(LOCAL_GATE_SLEW_DIR)/after/slew.tsv \
	    || { echo "no clock slew files in $(LOCAL_GATE_SLEW_DIR): run make local-gate-slew first"; exit 1; }
	status=0; $(call slew_compare,after,before) > $(LOCAL_GATE_SLEW_DIR)/reversed.txt || status=$$?; \
	    cat $(LOCAL_GATE_SLEW_DIR)/reversed.txt; \
	    test $$status -eq 1 && grep -q '^REFUSED ' $(LOCAL_GATE_SLEW_DIR)/reversed.txt
	@echo "the clock slew comparison refused the layouts taken in reverse"
