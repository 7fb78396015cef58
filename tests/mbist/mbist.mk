# MEMORY SELF-TEST FAULT BENCH
# The fault-injecting macro models take the place of models/*.v in this bench only. Each case runs
# with one fault, switched off for the second run of each pair.
MBIST_DIR := $(BUILD_DIR)/checks/mbist
MBIST_CELLS := $(wildcard tb/cells/*.sv)
MBIST_MACROS := tests/mbist/macros/mbist_fault_pkg.sv tests/mbist/macros/fakeram_256x64.sv \
    tests/mbist/macros/fakeregfile_32x46.sv
MBIST_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MBIST_BENCH := tests/mbist/mbist_fault_tb.sv
MBIST_RUN = python3 tests/mbist/mbist_faults.py --simulator "$(SIMULATOR)" --cases tests/mbist/cases.txt

# FOUR LANES
# The copy renames the top and sets four lanes in it, in the reference package and in the bench.
# Each substitution must hit exactly one line.
MBIST_COPY4 := $(MBIST_DIR)/lanes4/src
MBIST_RTL4 := $(addprefix $(MBIST_COPY4)/,$(patsubst rtl/kettledrum.sv,rtl/kettledrum4.sv,$(MBIST_RTL)))
MBIST_FOUR_LANES := -e 's/^\(\s*\(local\)\?param\(eter\)\? int LANES = \)5\b/\14/' \
    -e 's/^module kettledrum\b/module kettledrum4/' -e 's/^\(\s*\)kettledrum dut (/\1kettledrum4 dut (/'

$(MBIST_COPY4)/copied: $(MBIST_RTL) tb/kettledrum_ref_pkg.sv $(MBIST_BENCH) tests/mbist/mbist.mk
	rm -rf $(MBIST_COPY4)
	mkdir -p $(MBIST_COPY4)
	cp --parents $(MBIST_RTL) tb/kettledrum_ref_pkg.sv $(MBIST_BENCH) $(MBIST_COPY4)/
	mv $(MBIST_COPY4)/rtl/kettledrum.sv $(MBIST_COPY4)/rtl/kettledrum4.sv
	for file in rtl/kettledrum4.sv:2 tb/kettledrum_ref_pkg.sv:1 $(MBIST_BENCH):2; do \
	    name=$(MBIST_COPY4)/$${file%:*}; cp $$name $$name.orig; sed -i $(MBIST_FOUR_LANES) $$name; \
	    changed=$$(diff $$name.orig $$name | grep -c '^>' || true); rm $$name.orig; \
	    test "$$changed" -eq "$${file#*:}" || { echo "$$name: $$changed lines changed, expected $${file#*:}"; exit 1; }; \
	done
	touch $@

# CASES
# Every case at five lanes from rtl/ and at four from the copy, one line each. The runner exits 1
# when a case fails and 2 when one could not run.
.PHONY: mbist-faults mbist-faults-bad

mbist-faults: $(MBIST_COPY4)/copied
	mkdir -p $(MBIST_DIR)
	status5=0; status4=0; \
	$(MBIST_RUN) --lanes 5 --work $(MBIST_DIR)/lanes5 \
	    --sources $(MBIST_CELLS) tb/kettledrum_ref_pkg.sv $(MBIST_MACROS) $(MBIST_RTL) $(MBIST_BENCH) \
	    > $(MBIST_DIR)/lanes5.txt || status5=$$?; \
	$(MBIST_RUN) --lanes 4 --work $(MBIST_DIR)/lanes4/run \
	    --sources $(MBIST_CELLS) $(MBIST_COPY4)/tb/kettledrum_ref_pkg.sv $(MBIST_MACROS) $(MBIST_RTL4) \
	    $(MBIST_COPY4)/$(MBIST_BENCH) > $(MBIST_DIR)/lanes4.txt || status4=$$?; \
	cat $(MBIST_DIR)/lanes5.txt $(MBIST_DIR)/lanes4.txt; \
	test $$status5 -eq 0 && test $$status4 -eq 0

# BAD INPUT
# A copy of rtl/ whose lane side writes and expects the solid background in both passes. The bridge
# between neighbouring bits is then never exercised, so both bridge cases must fail, while a stuck
# bit is still found.
MBIST_BAD_DIR := $(MBIST_DIR)/bad
MBIST_BAD_PATCH := tests/cases/mbist_solid_background.patch

mbist-faults-bad: $(MBIST_BAD_PATCH) $(MBIST_RTL)
	rm -rf $(MBIST_BAD_DIR)
	mkdir -p $(MBIST_BAD_DIR)
	cp --parents $(MBIST_RTL) $(MBIST_BAD_DIR)/
	patch -p1 --batch --quiet -d $(MBIST_BAD_DIR) -i $(CURDIR)/$(MBIST_BAD_PATCH)
	status=0; $(MBIST_RUN) --lanes 5 --work $(MBIST_BAD_DIR)/run --only bridge_bank bridge_lookahead stuck_0_bank \
	    --sources $(MBIST_CELLS) tb/kettledrum_ref_pkg.sv $(MBIST_MACROS) $(addprefix $(MBIST_BAD_DIR)/,$(MBIST_RTL)) \
	    $(MBIST_BENCH) > $(MBIST_BAD_DIR)/result.txt || status=$$?; \
	    cat $(MBIST_BAD_DIR)/result.txt; test $$status -eq 1; \
	    for name in bridge_bank bridge_lookahead; do grep -q "^FAIL .* $$name " $(MBIST_BAD_DIR)/result.txt; done; \
	    grep -q '^PASS .* stuck_0_bank ' $(MBIST_BAD_DIR)/result.txt
	@echo "the fault bench refused the solid-background copy on both bridge cases"
