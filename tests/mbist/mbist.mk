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

# A copy of rtl/ whose first decision-wait register drops bits [45:40], as a proof on function alone
# would allow, with the look-ahead compare narrowed to the 40 bits left. The stuck top bit of the
# look-ahead case must then pass the run unseen.
MBIST_TRIM_DIR := $(MBIST_DIR)/trimmed

.PHONY: mbist-trim-bad

mbist-trim-bad: $(MBIST_RTL)
	rm -rf $(MBIST_TRIM_DIR)
	mkdir -p $(MBIST_TRIM_DIR)
	cp --parents $(MBIST_RTL) $(MBIST_TRIM_DIR)/
	sed -i 's/^\(    wait_word <= \)read_word;$$/\1{6'"'"'d0, read_word[39:0]};/' $(MBIST_TRIM_DIR)/rtl/lookahead.sv
	sed -i 's/^\(  assign lookahead_mismatch = |(lookahead_word\) ^ {23\({compare_odd, compare_even}}\)/\1[39:0] ^ {20\2/' \
	    $(MBIST_TRIM_DIR)/rtl/mbist_lane.sv
	test $$(diff rtl/lookahead.sv $(MBIST_TRIM_DIR)/rtl/lookahead.sv | grep -c '^>') -eq 1
	test $$(diff rtl/mbist_lane.sv $(MBIST_TRIM_DIR)/rtl/mbist_lane.sv | grep -c '^>') -eq 1
	status=0; $(MBIST_RUN) --lanes 5 --work $(MBIST_TRIM_DIR)/run --only stuck_1_lookahead_top \
	    --sources $(MBIST_CELLS) tb/kettledrum_ref_pkg.sv $(MBIST_MACROS) $(addprefix $(MBIST_TRIM_DIR)/,$(MBIST_RTL)) \
	    $(MBIST_BENCH) > $(MBIST_TRIM_DIR)/result.txt || status=$$?; \
	    cat $(MBIST_TRIM_DIR)/result.txt; test $$status -eq 1; \
	    grep -q '^FAIL .* stuck_1_lookahead_top .* expected 00080000 read 00000000 done 1 ' $(MBIST_TRIM_DIR)/result.txt
	@echo "the fault bench refused the copy without look-ahead bits [45:40]"

# ROUTED NETLIST
# The same bench runs on the netlist that the router's DEF gives, with cell models from the Liberty
# files as in the scan shift check. The four-lane block takes the bench of the four-lane copy.
MBIST_ROUTED_DIR := $(MBIST_DIR)/routed
MBIST_ROUTED_NETLIST := $(MBIST_ROUTED_DIR)/$(DESIGN)_routed.v

$(MBIST_ROUTED_NETLIST): $(RELEASE_DEF) scripts/scan_shift.tcl
	mkdir -p $(@D)
	PLACED_DEF=$(RELEASE_DEF) NETLIST_OUT=$@ \
	    openroad -no_splash -exit scripts/scan_shift.tcl > $(@D)/netlist.log

# One clean case, one fault of each macro kind and a stuck look-ahead bit of [45:40], which only the
# self-test reaches, side by side. The bench reads the result over the bus only, because the flat
# netlist keeps none of the RTL's hierarchy.
MBIST_ROUTED_CASES := tests/mbist/cases_routed.txt
MBIST_ROUTED_BENCH := $(if $(DERIVATIVE_SRC),$(MBIST_COPY4)/$(MBIST_BENCH),$(MBIST_BENCH))
MBIST_ROUTED_PACKAGE := $(if $(DERIVATIVE_SRC),$(MBIST_COPY4)/tb/kettledrum_ref_pkg.sv,tb/kettledrum_ref_pkg.sv)
mbist_routed = python3 tests/mbist/mbist_faults.py --simulator "$(SIMULATOR)" --cases $(MBIST_ROUTED_CASES) \
    --lanes $(LANES) --jobs 3 --timeout 600 --netlist $(MBIST_ROUTED_NETLIST) --lib $(LIB_FILES) \
    --sources $(MBIST_ROUTED_PACKAGE) $(1) $(MBIST_ROUTED_BENCH)

.PHONY: mbist-routed mbist-routed-bad

mbist-routed: $(MBIST_ROUTED_NETLIST) $(if $(DERIVATIVE_SRC),$(MBIST_COPY4)/copied)
	$(call mbist_routed,$(MBIST_MACROS)) --work $(MBIST_ROUTED_DIR)/run | tee $(MBIST_ROUTED_DIR)/result.txt

# BAD INPUT ON THE ROUTED NETLIST
# The look-ahead model's faults are switched off in a copy, so the look-ahead case reads no fail bit
# where the reference model expects its own. The check must end in exit 1 on exactly that case.
MBIST_ROUTED_BAD_DIR := $(MBIST_ROUTED_DIR)/bad
MBIST_FAULT_FREE := $(MBIST_ROUTED_BAD_DIR)/fakeregfile_32x46.sv

mbist-routed-bad: $(MBIST_ROUTED_NETLIST) $(if $(DERIVATIVE_SRC),$(MBIST_COPY4)/copied)
	rm -rf $(MBIST_ROUTED_BAD_DIR)
	mkdir -p $(MBIST_ROUTED_BAD_DIR)
	sed 's/faulty(lane, macro, /1'"'"'b0 \&\& faulty(lane, macro, /g' tests/mbist/macros/fakeregfile_32x46.sv \
	    > $(MBIST_FAULT_FREE)
	test $$(diff tests/mbist/macros/fakeregfile_32x46.sv $(MBIST_FAULT_FREE) | grep -c '^>') -eq 7
	status=0; $(call mbist_routed,$(filter-out %/fakeregfile_32x46.sv,$(MBIST_MACROS)) $(MBIST_FAULT_FREE)) \
	    --only coupling_lookahead --work $(MBIST_ROUTED_BAD_DIR)/run > $(MBIST_ROUTED_BAD_DIR)/result.txt || status=$$?; \
	    cat $(MBIST_ROUTED_BAD_DIR)/result.txt; test $$status -eq 1; \
	    grep -q '^FAIL .* coupling_lookahead .* expected 00080000 read 00000000 done 1 ' $(MBIST_ROUTED_BAD_DIR)/result.txt
	@echo "the routed fault bench refused the fault-free look-ahead model"

# FIRST DECISION-WAIT REGISTER
# The look-ahead compare reads all 46 bits of wait_word, so each lane must keep 46 flops there in
# the synthesized and in the routed netlist. The script exits 1 on any other count.
MBIST_WAIT_WORD = python3 scripts/wait_word_flops.py --lanes $(LANES)

.PHONY: wait-word wait-word-routed wait-word-bad

wait-word: $(RELEASE_NETLIST) scripts/wait_word_flops.py
	mkdir -p $(MBIST_DIR)
	$(MBIST_WAIT_WORD) --netlist $(RELEASE_NETLIST) | tee $(MBIST_DIR)/wait_word.txt

wait-word-routed: $(MBIST_ROUTED_NETLIST) scripts/wait_word_flops.py
	$(MBIST_WAIT_WORD) --netlist $(MBIST_ROUTED_NETLIST) | tee $(MBIST_ROUTED_DIR)/wait_word.txt

# A copy of the synthesized netlist in which bit 42 of the last lane's register takes another name
# must fail on that lane alone.
MBIST_WAIT_WORD_BAD := $(MBIST_DIR)/wait_word_renamed.v
MBIST_LAST_LANE = $(shell echo $$(($(LANES) - 1)))

wait-word-bad: $(RELEASE_NETLIST) scripts/wait_word_flops.py
	mkdir -p $(MBIST_DIR)
	sed 's/\(gen_lane\[$(MBIST_LAST_LANE)\]\.u_lane\.u_lookahead\.\)wait_word\(\[42\]\)/\1wait_copy\2/' \
	    $(RELEASE_NETLIST) > $(MBIST_WAIT_WORD_BAD)
	test $$(diff $(RELEASE_NETLIST) $(MBIST_WAIT_WORD_BAD) | grep -c '^>') -eq 1
	status=0; $(MBIST_WAIT_WORD) --netlist $(MBIST_WAIT_WORD_BAD) > $(MBIST_DIR)/wait_word_bad.txt || status=$$?; \
	    cat $(MBIST_DIR)/wait_word_bad.txt; test $$status -eq 1; \
	    test $$(grep -c '^FAIL lane' $(MBIST_DIR)/wait_word_bad.txt) -eq 1; \
	    grep -q '^FAIL lane $(MBIST_LAST_LANE): 45 flops in wait_word, missing bits \[42\]$$' $(MBIST_DIR)/wait_word_bad.txt
	@echo "the flop count refused the netlist with a renamed wait_word flop"
