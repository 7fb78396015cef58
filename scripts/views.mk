# HAND-OFF VIEWS
# The layout tool writes one timing model a session, mode and corner. The slow functional session also
# writes the abstract, the parasitics and both netlists, and every later session reads its parasitics.
VIEW_RUN_DIR := $(VIEWS_DIR)/run
VIEW_INPUTS := $(RELEASE_DB) flow/setup.tcl flow/views.tcl
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
SLOW_VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),_ss.lib .lef .spef .v _physical.v)
MODEL_VIEWS := $(foreach corner,tt ff,$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_shift_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(mode)_$(corner).sdc))
BOUNDARY_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_boundary_$(mode).sdc)
VIEWS := $(SLOW_VIEWS) $(MODEL_VIEWS) $(addprefix $(VIEWS_DIR)/,$(DESIGN).gds $(DESIGN).def $(DESIGN).odb $(DESIGN).scan) \
    $(HANDOFF_SDCS) $(BOUNDARY_SDCS)
upper = $(shell echo $(1) | tr a-z A-Z)
view_run = VIEW_STEP=$(1) VIEW_CORNER=$(2) VIEWS_DIR=$(VIEWS_DIR) VIEW_LAYOUT=$(RELEASE_STAGE) $(3) \
    $(PNR) -log $(VIEW_RUN_DIR)/$(1)_$(strip $(4))$(2).log flow/views.tcl > /dev/null

# write_timing_model counts a port's driving cell into every arc from it, so the models are written
# from copies of the mode constraints without set_driving_cell.
define model_sdc
$(VIEW_RUN_DIR)/$(1)_model.sdc: $(2)
	mkdir -p $$(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@
	grep -q set_driving_cell $$< && ! grep -q set_driving_cell $$@
endef
$(eval $(call model_sdc,func,$(SDC_FILE)))
$(eval $(call model_sdc,shift,$(SHIFT_SDC_FILE)))

$(SLOW_VIEWS) &: $(VIEW_INPUTS) $(VIEW_RUN_DIR)/func_model.sdc
	$(call view_run,model,SS,VIEW_MODE=func VIEW_MODEL=$(DESIGN)_ss VIEW_SDC=$(VIEW_RUN_DIR)/func_model.sdc,func_)

# The functional models keep their names, and the shift models carry the mode in theirs.
define timing_model
$(VIEWS_DIR)/$(3).lib: $(VIEW_INPUTS) $(VIEW_RUN_DIR)/$(1)_model.sdc $(VIEWS_DIR)/$(DESIGN).spef
	$$(call view_run,model,$(call upper,$(2)),VIEW_MODE=$(1) VIEW_MODEL=$(3) VIEW_SDC=$(VIEW_RUN_DIR)/$(1)_model.sdc,$(1)_)
endef
$(foreach corner,tt ff,$(eval $(call timing_model,func,$(corner),$(DESIGN)_$(corner))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_model,shift,$(corner),$(DESIGN)_shift_$(corner))))

# OpenROAD can't read the layout tool's database, so OpenROAD writes its own from the routed DEF.
$(VIEWS_DIR)/$(DESIGN).odb: $(RELEASE_DB) flow/setup.tcl flow/views.tcl
	mkdir -p $(VIEW_RUN_DIR)
	VIEW_STEP=database VIEWS_DIR=$(VIEWS_DIR) VIEW_LAYOUT=$(RELEASE_STAGE) openroad -no_splash -threads $(THREADS) -exit flow/views.tcl \
	    > $(VIEW_RUN_DIR)/database.log

$(VIEWS_DIR)/$(DESIGN).gds: $(RELEASE_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).def: $(RELEASE_DB)
	mkdir -p $(@D)
	cp $(RELEASE_DEF) $@

# SCAN DESCRIPTION
# The chains are traced in the release database alone, without the timing models, so the shift
# simulation can depend on the file at little cost.
$(VIEWS_DIR)/$(DESIGN).scan: $(RELEASE_DB) flow/scan_description.tcl flow/setup.tcl
	mkdir -p $(VIEW_RUN_DIR)
	rm -f $@.tmp
	def_hash=$$(sha256sum $(RELEASE_DEF) | cut -c1-12); \
	    SCAN_LAYOUT=$(RELEASE_DB) SCAN_DEF=$(RELEASE_DEF) SCAN_DEF_SHA=$$def_hash SCAN_OUT=$@.tmp \
	    $(PNR) -log $(VIEW_RUN_DIR)/scan_description.log flow/scan_description.tcl > /dev/null
	mv $@.tmp $@
	grep '^scan description' $(VIEW_RUN_DIR)/scan_description.log

# HAND-OFF CONSTRAINTS
# Each mode and corner gets its own file, because the port delays take the clock arrivals of that corner.
# A second session reads the file back and must time every port check as the project's SDC does or worse.
# A file that still sources anything or names a sign-off procedure fails the views.
sdc_stands_alone = ! grep -nE '(^|[;[{])[[:space:]]*source[[:space:]]|at_mean_arrival|mean_clock_arrival|clock_arrival::' $(1)

define handoff_sdc
$(VIEWS_DIR)/$(1)_$(2).sdc: $(3) $(VIEW_INPUTS) $(VIEWS_DIR)/$(DESIGN).spef
	$$(call view_run,constraints,$(call upper,$(2)),VIEW_MODE=$(1) VIEW_SDC=$(3) VIEW_OUT=$$@ \
	    VIEW_SLACKS=$(VIEW_RUN_DIR)/$(1)_$(2).slacks,$(1)_)
	$$(call view_run,recheck,$(call upper,$(2)),VIEW_MODE=$(1) VIEW_SDC=$$@ \
	    VIEW_SLACKS=$(VIEW_RUN_DIR)/$(1)_$(2).slacks VIEW_RECHECK_SLACKS=$(VIEW_RUN_DIR)/$(1)_$(2).recheck,$(1)_)
	grep '^RECHECK' $(VIEW_RUN_DIR)/recheck_$(1)_$(call upper,$(2)).log
	$$(call sdc_stands_alone,$$@)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_sdc,func,$(corner),$(SDC_FILE))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_sdc,shift,$(corner),$(SHIFT_SDC_FILE))))

# BOUNDARY CONSTRAINTS
# The exceptions that the models leave out, one file a mode, copied as they are committed. The
# committed files name the five-lane model cell, which the copy renames to the block's own.
$(VIEWS_DIR)/$(DESIGN)_boundary_%.sdc: constraints/boundary_%.sdc
	mkdir -p $(@D)
	$(call sdc_stands_alone,$<)
	grep -q 'get_lib_cells \*/kettledrum\]' $<
	sed 's|get_lib_cells \*/kettledrum\]|get_lib_cells */$(DESIGN)]|' $< > $@

views: $(VIEWS)
	for file in $^; do test -s $$file; done
	ls -l $^

# A bad copy of each kind must fail its check: a hand-off file and a boundary file that source the
# sign-off procedures, and a hand-off file that times the baseband inputs 50 ps better than the
# project's SDC.
VIEWS_BAD_DIR := $(VIEWS_DIR)/bad

views-bad: $(VIEWS_DIR)/func_ss.sdc constraints/boundary_func.sdc
	mkdir -p $(VIEWS_BAD_DIR)
	{ cat $<; echo 'source /opt/signoff/sdc.tcl'; } > $(VIEWS_BAD_DIR)/sourcing.sdc
	! { $(call sdc_stands_alone,$(VIEWS_BAD_DIR)/sourcing.sdc); }
	{ cat constraints/boundary_func.sdc; echo 'source /opt/signoff/sdc.tcl'; } > $(VIEWS_BAD_DIR)/boundary_func.sdc
	! { $(call sdc_stands_alone,$(VIEWS_BAD_DIR)/boundary_func.sdc); }
	awk '/^set_input_delay -clock clk_core -max/ && !done { $$5 = $$5 - 50; done = 1 } { print }' $< \
	    > $(VIEWS_BAD_DIR)/func_ss.sdc
	! cmp -s $< $(VIEWS_BAD_DIR)/func_ss.sdc
	status=0; $(call view_run,recheck,SS,VIEW_MODE=func VIEW_SDC=$(VIEWS_BAD_DIR)/func_ss.sdc \
	    VIEW_SLACKS=$(VIEW_RUN_DIR)/func_ss.slacks VIEW_RECHECK_SLACKS=$(VIEWS_BAD_DIR)/func_ss.recheck,bad_func_) \
	    || status=$$?; \
	    test $$status -ne 0 && grep -m3 '^FAIL' $(VIEW_RUN_DIR)/recheck_bad_func_SS.log
	@echo "the hand-off constraints check refused every bad copy"

# READ-BACK
# The views are read in fresh OpenROAD sessions as chip integration would. The script exits 1 on a
# missing or unreadable view, an absent arc class or a missed budget, and 2 when it cannot run.
READBACK_DIR := $(BUILD_DIR)/readback
DRIVER_LIB = $(firstword $(foreach file,$(LIB_FILES),$(if $(findstring _INVBUF_RVT_SS_,$(file)),$(file))))
VIEWS_READBACK = python3 scripts/views_readback.py --design $(DESIGN) --tech-lef $(TECH_LEF) \
    --lef $(SC_LEFS) $(MACRO_LEFS) --lib $(LIB_FILES) --driver-lib $(DRIVER_LIB) \
    --unread 'htrans[0]' --threads 2 --jobs 3

# The scan description is traced again in the hand-off netlist. It exits 1 on a chain, an outside
# entry or a macro that differs, and 2 on an unparsed line, a wrong count or a missing file.
SCAN_READBACK = python3 scripts/scan_readback.py --netlist $(VIEWS_DIR)/$(DESIGN).v --def $(RELEASE_DEF) \
    --spares '$(SPARE_PATTERN)' --lane-pattern '$(LANE_NAME_PATTERN)'

views-readback: scripts/views_readback.py scripts/views_readback.tcl scripts/scan_readback.py $(SCAN_DESCRIPTION)
	mkdir -p $(READBACK_DIR)
	$(VIEWS_READBACK) --views $(VIEWS_DIR) --work $(READBACK_DIR)/views | tee $(READBACK_DIR)/readback.txt
	$(SCAN_READBACK) --scan $(SCAN_DESCRIPTION) | tee $(READBACK_DIR)/scan_readback.txt

# Seven bad copies of the views: the FF model missing, the abstract and the TT model cut short, models
# without hold arcs at SS and with one setup arc on the wrong clock at TT, the FF shift model missing,
# shift models without the arcs of scan_out[0] at SS and with one scan_in[0] arc on clk_core at TT, and
# the functional boundary file missing beside a shift one that names a port the block lacks. Each must
# end in exit 1 with its own faults named.
readback_bad = mkdir -p $(READBACK_DIR)/$(1); for view in $(notdir $(VIEWS)); do \
    ln -sf $(abspath $(VIEWS_DIR))/$$view $(READBACK_DIR)/$(1)/$$view; done
readback_refused = status=0; $(VIEWS_READBACK) --views $(READBACK_DIR)/$(1) --work $(READBACK_DIR)/$(1)_work \
    > $(READBACK_DIR)/$(1).txt || status=$$?; test $$status -eq 1 && grep -m3 '$(2)' $(READBACK_DIR)/$(1).txt

# Two bad copies of the scan description: the first two flops of chain 0 swapped, names and masters
# with them, and the parity_in of flop 3 of chain 0 flipped. Each must end in exit 1 with its fault named.
SCAN_BAD_DIR := $(READBACK_DIR)/scan_bad
scan_refused = status=0; $(SCAN_READBACK) --scan $(SCAN_BAD_DIR)/$(1).scan > $(SCAN_BAD_DIR)/$(1).txt || status=$$?; \
    test $$status -eq 1 && grep '$(2)' $(SCAN_BAD_DIR)/$(1).txt

scan-readback-bad: scripts/scan_readback.py $(SCAN_DESCRIPTION)
	mkdir -p $(SCAN_BAD_DIR)
	awk 'NR == FNR { if ($$1 == "chain") chain = $$2; else if (chain == "0" && $$2 == "flop" && $$1 <= 2) \
	    { name[$$1] = $$3; master[$$1] = $$4 } next } $$1 == "chain" { chain = $$2 } \
	    chain == "0" && $$2 == "flop" && $$1 <= 2 { $$3 = name[3 - $$1]; $$4 = master[3 - $$1] } { print }' \
	    $(SCAN_DESCRIPTION) $(SCAN_DESCRIPTION) > $(SCAN_BAD_DIR)/swapped.scan
	awk '$$1 == "chain" { chain = $$2 } chain == "0" && $$1 == "3" && $$2 == "flop" { $$5 = 1 - $$5 } { print }' \
	    $(SCAN_DESCRIPTION) > $(SCAN_BAD_DIR)/parity.scan
	! cmp -s $(SCAN_DESCRIPTION) $(SCAN_BAD_DIR)/swapped.scan
	! cmp -s $(SCAN_DESCRIPTION) $(SCAN_BAD_DIR)/parity.scan
	$(call scan_refused,swapped,^FAIL chain 0: element [0-9]* (flop 1) instance )
	$(call scan_refused,parity,^FAIL chain 0: element [0-9]* (flop 3) parity_in )
	@echo "the scan read-back refused both bad descriptions"

# The writer must stop, and write nothing, on a copy of the release database in which the scan input
# of the second flop of chain 0 is left open.
scan-description-bad: $(SCAN_DESCRIPTION) flow/scan_description.tcl tests/cases/scan_open_si.tcl
	mkdir -p $(SCAN_BAD_DIR)
	rm -f $(SCAN_BAD_DIR)/open_si.odb $(SCAN_BAD_DIR)/open_si.scan
	flop=$$(awk '$$1 == "chain" { chain = $$2 } chain == "0" && $$1 == "2" && $$2 == "flop" { print $$3; exit }' \
	    $(SCAN_DESCRIPTION)); test -n "$$flop"; \
	    SCAN_LAYOUT=$(RELEASE_DB) SCAN_OPEN_FLOP=$$flop SCAN_BAD_LAYOUT=$(SCAN_BAD_DIR)/open_si.odb \
	    $(PNR) -log $(SCAN_BAD_DIR)/open_si_case.log tests/cases/scan_open_si.tcl > /dev/null
	status=0; SCAN_LAYOUT=$(SCAN_BAD_DIR)/open_si.odb SCAN_DEF=$(RELEASE_DEF) SCAN_DEF_SHA=000000000000 \
	    SCAN_OUT=$(SCAN_BAD_DIR)/open_si.scan $(PNR) -log $(SCAN_BAD_DIR)/open_si.log flow/scan_description.tcl \
	    > /dev/null || status=$$?; test $$status -ne 0 && test ! -e $(SCAN_BAD_DIR)/open_si.scan
	grep -m1 'chain 0 breaks after' $(SCAN_BAD_DIR)/open_si.log
	@echo "the scan description writer refused the open scan input"

views-readback-bad: scripts/views_readback.py scripts/views_readback.tcl scan-readback-bad scan-description-bad
	$(call readback_bad,missing_model)
	rm $(READBACK_DIR)/missing_model/$(DESIGN)_ff.lib
	$(call readback_refused,missing_model,^FAIL missing view $(DESIGN)_ff.lib)
	$(call readback_bad,cut_abstract)
	rm $(READBACK_DIR)/cut_abstract/$(DESIGN).lef
	head -c 20000 $(VIEWS_DIR)/$(DESIGN).lef > $(READBACK_DIR)/cut_abstract/$(DESIGN).lef
	$(call readback_refused,cut_abstract,^FAIL unreadable $(DESIGN).lef)
	$(call readback_bad,cut_model)
	rm $(READBACK_DIR)/cut_model/$(DESIGN)_tt.lib
	head -c 300000 $(VIEWS_DIR)/$(DESIGN)_tt.lib > $(READBACK_DIR)/cut_model/$(DESIGN)_tt.lib
	$(call readback_refused,cut_model,^FAIL model_tt: unreadable liberty view $(DESIGN)_tt.lib)
	$(call readback_bad,broken_arcs)
	rm $(READBACK_DIR)/broken_arcs/$(DESIGN)_ss.lib $(READBACK_DIR)/broken_arcs/$(DESIGN)_tt.lib
	sed 's/timing_type : hold_rising;/timing_type : non_seq_hold_rising;/' $(VIEWS_DIR)/$(DESIGN)_ss.lib \
	    > $(READBACK_DIR)/broken_arcs/$(DESIGN)_ss.lib
	awk '/pin\("bb_i\[0\]"\)/ { found = 1 } found && /related_pin : "clk_core"/ && !done { sub(/clk_core/, "hclk"); \
	    done = 1 } { print }' $(VIEWS_DIR)/$(DESIGN)_tt.lib > $(READBACK_DIR)/broken_arcs/$(DESIGN)_tt.lib
	! cmp -s $(VIEWS_DIR)/$(DESIGN)_ss.lib $(READBACK_DIR)/broken_arcs/$(DESIGN)_ss.lib
	! cmp -s $(VIEWS_DIR)/$(DESIGN)_tt.lib $(READBACK_DIR)/broken_arcs/$(DESIGN)_tt.lib
	$(call readback_refused,broken_arcs,^FAIL ss: .* has no hold arc)
	grep '^FAIL tt: bb_i\[0\] has arcs from clk_core and hclk' $(READBACK_DIR)/broken_arcs.txt
	$(call readback_bad,missing_shift_model)
	rm $(READBACK_DIR)/missing_shift_model/$(DESIGN)_shift_ff.lib
	$(call readback_refused,missing_shift_model,^FAIL missing view $(DESIGN)_shift_ff.lib)
	$(call readback_bad,shift_arcs)
	rm $(READBACK_DIR)/shift_arcs/$(DESIGN)_shift_ss.lib $(READBACK_DIR)/shift_arcs/$(DESIGN)_shift_tt.lib
	awk '/^    pin\("scan_out\[0\]"\)/ { inside = 1 } inside && /^      timing\(\) \{/ { skip = 1 } !skip { print } \
	    skip && /^      \}$$/ { skip = 0 } inside && /^    \}$$/ { inside = 0 }' $(VIEWS_DIR)/$(DESIGN)_shift_ss.lib \
	    > $(READBACK_DIR)/shift_arcs/$(DESIGN)_shift_ss.lib
	awk '/pin\("scan_in\[0\]"\)/ { found = 1 } found && /related_pin : "clk_scan"/ && !done { sub(/clk_scan/, "clk_core"); \
	    done = 1 } { print }' $(VIEWS_DIR)/$(DESIGN)_shift_tt.lib > $(READBACK_DIR)/shift_arcs/$(DESIGN)_shift_tt.lib
	! cmp -s $(VIEWS_DIR)/$(DESIGN)_shift_ss.lib $(READBACK_DIR)/shift_arcs/$(DESIGN)_shift_ss.lib
	! cmp -s $(VIEWS_DIR)/$(DESIGN)_shift_tt.lib $(READBACK_DIR)/shift_arcs/$(DESIGN)_shift_tt.lib
	$(call readback_refused,shift_arcs,^FAIL shift_ss: scan_out\[0\] has no Reg_Clk_to_Q arc from clk_scan)
	grep '^FAIL shift_tt: scan_in\[0\] has arcs from clk_core, a clock of another mode' $(READBACK_DIR)/shift_arcs.txt
	$(call readback_bad,no_boundary)
	rm $(READBACK_DIR)/no_boundary/$(DESIGN)_boundary_func.sdc $(READBACK_DIR)/no_boundary/$(DESIGN)_boundary_shift.sdc
	sed 's/get_ports scan_mode/get_ports scan_mod/' $(VIEWS_DIR)/$(DESIGN)_boundary_shift.sdc \
	    > $(READBACK_DIR)/no_boundary/$(DESIGN)_boundary_shift.sdc
	! cmp -s $(VIEWS_DIR)/$(DESIGN)_boundary_shift.sdc $(READBACK_DIR)/no_boundary/$(DESIGN)_boundary_shift.sdc
	$(call readback_refused,no_boundary,^FAIL missing view $(DESIGN)_boundary_func.sdc)
	for corner in ss tt ff; do grep "^FAIL $$corner: rail_code setup misses its budget by" $(READBACK_DIR)/no_boundary.txt; done
	grep "^FAIL model_shift_ss: the boundary constraints gave .*port 'scan_mod' not found" $(READBACK_DIR)/no_boundary.txt
	@echo "the read-back refused every bad copy of the views"

.PHONY: views-bad views-readback views-readback-bad scan-readback-bad scan-description-bad
