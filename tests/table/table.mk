# TABLE WRITES OVER RESETS
# The testbench drives the block at its ports with a table write pending on a lane that never goes
# quiet, through hresetn and then rst_core_n, through both resets together and through hresetn
# alone, and reads every copy through the macro models and the bus.
TABLE_DIR := $(BUILD_DIR)/checks/table
TABLE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TABLE_MODELS := $(wildcard tb/cells/*.sv) tb/kettledrum_ref_pkg.sv models/fakeram_256x64.v models/fakeregfile_32x46.v
TABLE_BENCH := tests/table/table_resets_tb.sv
TABLE_LANES := 5 4 2
TABLE_RUN = python3 tests/table/run_table.py --simulator "$(SIMULATOR)" --lanes $(TABLE_LANES)

.PHONY: table-resets table-resets-bad

# The runner exits 1 on a missed check and 2 when a run could not start or never reached its case.
table-resets: $(TABLE_RTL) $(TABLE_MODELS) $(TABLE_BENCH) tests/table/run_table.py
	mkdir -p $(TABLE_DIR)
	$(TABLE_RUN) --work $(TABLE_DIR)/run --sources $(TABLE_MODELS) $(TABLE_RTL) $(TABLE_BENCH) \
	    | tee $(TABLE_DIR)/result.txt

# BAD INPUT
# A copy of rtl/ with the register file of before the repair, which withdraws the write request at
# B9 of hresetn whatever the core has engaged. The copy must end in exit 1 with busy, readback and
# phases misses at every lane count, and with none in the cases that the repair keeps.
TABLE_BAD_DIR := $(TABLE_DIR)/bad
TABLE_BAD_PATCH := tests/cases/table_bus_then_core_reset.patch

table-resets-bad: $(TABLE_RTL) $(TABLE_MODELS) $(TABLE_BENCH) tests/table/run_table.py $(TABLE_BAD_PATCH)
	rm -rf $(TABLE_BAD_DIR)
	mkdir -p $(TABLE_BAD_DIR)
	cp --parents $(TABLE_RTL) $(TABLE_BAD_DIR)/
	patch -p1 --batch --quiet -d $(TABLE_BAD_DIR) -i $(CURDIR)/$(TABLE_BAD_PATCH)
	status=0; $(TABLE_RUN) --work $(TABLE_BAD_DIR)/run --sources $(TABLE_MODELS) \
	    $(addprefix $(TABLE_BAD_DIR)/,$(TABLE_RTL)) $(TABLE_BENCH) > $(TABLE_BAD_DIR)/result.txt || status=$$?; \
	    grep -m 8 '^  MISS' $(TABLE_BAD_DIR)/result.txt || true; tail -1 $(TABLE_BAD_DIR)/result.txt; \
	    test $$status -eq 1; \
	    for lanes in $(TABLE_LANES); do \
	        sed -n "/^table resets at $$lanes lanes$$/,/ at $$lanes lanes: /p" $(TABLE_BAD_DIR)/result.txt \
	            > $(TABLE_BAD_DIR)/lanes$$lanes.txt; \
	        for kind in busy readback phases; do \
	            grep -q "^  MISS $$kind: " $(TABLE_BAD_DIR)/lanes$$lanes.txt \
	                || { echo "no $$kind miss at $$lanes lanes"; exit 1; }; \
	        done; \
	        ! grep -q '^  MISS \(both\|bus\|setup\|transfer\): ' $(TABLE_BAD_DIR)/lanes$$lanes.txt \
	            || { echo "a kept case missed at $$lanes lanes"; exit 1; }; \
	    done
	@echo "the table reset testbench refused the register file of before the repair"
