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

.PHONY: gate-enables gate-enables-bad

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
