# CLOCK GATE ENABLES IN SIMULATION
# The testbench binds a watch to every clock_gate instance and asserts both resets at arbitrary
# times, most of them in self-test runs, at five and four lanes.
GATE_ENABLES_DIR := $(BUILD_DIR)/checks/gate_enables
GATE_ENABLES_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
GATE_ENABLES_MODELS := $(wildcard tb/cells/*.sv) tb/kettledrum_ref_pkg.sv models/fakeram_256x64.v \
    models/fakeregfile_32x46.v
GATE_ENABLES_BENCH := tests/gate_enables/gate_enables_tb.sv
GATE_ENABLES_LANES := 5 4
GATE_ENABLES_RUN = python3 tests/gate_enables/run_gate_enables.py --simulator "$(SIMULATOR)" --lanes $(GATE_ENABLES_LANES)

.PHONY: gate-enables gate-enables-bad gate-enable-sources gate-enable-sources-bad

gate-enables: $(GATE_ENABLES_RTL) $(GATE_ENABLES_MODELS) $(GATE_ENABLES_BENCH) tests/gate_enables/run_gate_enables.py
	mkdir -p $(GATE_ENABLES_DIR)
	$(GATE_ENABLES_RUN) --work $(GATE_ENABLES_DIR)/run --sources $(GATE_ENABLES_MODELS) $(GATE_ENABLES_RTL) \
	    $(GATE_ENABLES_BENCH) | tee $(GATE_ENABLES_DIR)/result.txt

# A copy of rtl/ with the core_ctrl of before the repair, whose self-test hold takes core_reset. It
# must end in exit 1 at both lane counts with misses on u_sm_gate alone.
GATE_ENABLES_BAD_DIR := $(GATE_ENABLES_DIR)/bad
GATE_ENABLES_BAD_PATCH := tests/cases/sm_hold_core_reset.patch

gate-enables-bad: $(GATE_ENABLES_RTL) $(GATE_ENABLES_MODELS) $(GATE_ENABLES_BENCH) tests/gate_enables/run_gate_enables.py \
    $(GATE_ENABLES_BAD_PATCH)
	rm -rf $(GATE_ENABLES_BAD_DIR)
	mkdir -p $(GATE_ENABLES_BAD_DIR)
	cp --parents $(GATE_ENABLES_RTL) $(GATE_ENABLES_BAD_DIR)/
	patch -p1 --batch --quiet -d $(GATE_ENABLES_BAD_DIR) -i $(CURDIR)/$(GATE_ENABLES_BAD_PATCH)
	status=0; $(GATE_ENABLES_RUN) --work $(GATE_ENABLES_BAD_DIR)/run --sources $(GATE_ENABLES_MODELS) \
	    $(addprefix $(GATE_ENABLES_BAD_DIR)/,$(GATE_ENABLES_RTL)) $(GATE_ENABLES_BENCH) \
	    > $(GATE_ENABLES_BAD_DIR)/result.txt || status=$$?; \
	    grep -m 4 '^  MISS' $(GATE_ENABLES_BAD_DIR)/result.txt || true; tail -1 $(GATE_ENABLES_BAD_DIR)/result.txt; \
	    test $$status -eq 1; \
	    test $$(grep -c '^FAIL at [0-9]* lanes' $(GATE_ENABLES_BAD_DIR)/result.txt) -eq $(words $(GATE_ENABLES_LANES)); \
	    ! grep '^  MISS' $(GATE_ENABLES_BAD_DIR)/result.txt | grep -v '^  MISS enable: gate_enables_tb\.dut\.u_sm_gate\.'
	@echo "the gate enable testbench refused the self-test hold of before the repair"

# CLOCK GATE ENABLE SOURCES IN A NETLIST
# Every ICG cell's enable is traced back through combinational cells. Each startpoint must be a flop
# on the gate's own clock whose asynchronous set and reset are tied off. The synthesized netlist is
# read by default, GATE_SOURCES_STAGE=routed reads the one written from the release DEF, and
# GATE_SOURCES_NETLIST names any other.
GATE_SOURCES_STAGE ?= synth
GATE_SOURCES_DIR := $(BUILD_DIR)/checks/gate_sources
GATE_SOURCES_NETLIST ?= $(if $(filter routed,$(GATE_SOURCES_STAGE)),$(EQUIV_FINAL_DIR)/$(DESIGN)_routed.v,$(RELEASE_NETLIST))
# LANES+1 regional gates, the clk_sm gate and six local gates a lane
GATE_SOURCES = python3 scripts/gate_enable_sources.py --lib $(LIB_FILES) --gates $$((7 * $(LANES) + 2))

gate-enable-sources: $(GATE_SOURCES_NETLIST) scripts/gate_enable_sources.py
	mkdir -p $(GATE_SOURCES_DIR)
	$(GATE_SOURCES) --netlist $(GATE_SOURCES_NETLIST) | tee $(GATE_SOURCES_DIR)/$(GATE_SOURCES_STAGE).txt

# The bad input is a copy of the netlist in which the first stage of the control region's reset
# pipeline is an inverter of core_reset, so the clk_sm gate's enable reaches the reset synchronizer
# again. The query must exit 1 on that gate alone, with the synchronizer's flop as the reason.
GATE_SOURCES_BAD_EDIT := tests/cases/gate_enable_sm_hold.sed
GATE_SOURCES_BAD := $(GATE_SOURCES_DIR)/$(DESIGN)_bad.v

gate-enable-sources-bad: $(GATE_SOURCES_NETLIST) scripts/gate_enable_sources.py $(GATE_SOURCES_BAD_EDIT)
	mkdir -p $(GATE_SOURCES_DIR)
	sed -E -f $(GATE_SOURCES_BAD_EDIT) $(GATE_SOURCES_NETLIST) > $(GATE_SOURCES_BAD)
	test $$(diff $(GATE_SOURCES_NETLIST) $(GATE_SOURCES_BAD) | grep -c '^<') -eq 4
	test $$(diff $(GATE_SOURCES_NETLIST) $(GATE_SOURCES_BAD) | grep -c '^>') -eq 3
	status=0; $(GATE_SOURCES) --netlist $(GATE_SOURCES_BAD) > $(GATE_SOURCES_DIR)/bad.txt || status=$$?; \
	    grep '^\(MISS\|FAIL\|BROKEN\|ERROR\)' $(GATE_SOURCES_DIR)/bad.txt || true; \
	    test $$status -eq 1 && grep -q '^FIGURE gate_enable_misses 1$$' $(GATE_SOURCES_DIR)/bad.txt \
	    && grep -q '^MISS u_sm_gate\.u_icg: .*u_core_ctrl\.u_reset_sync\.stable' $(GATE_SOURCES_DIR)/bad.txt
	@echo "the gate enable query refused the clk_sm gate enable on the reset synchronizer"
