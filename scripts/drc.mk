# OPENROAD DRC
# OpenROAD's own detailed-router checker runs here as a report beside the router's checker, which the
# flow gate counts. A whole-layout run takes about 20 GB on four threads, so the sessions keep to four
# threads and run one after another.
DRC_DIR := $(BUILD_DIR)/openroad_drc
DRC_TRACE_DIR := $(DRC_DIR)/trace
DRC_THREADS := 4
DRC_REPORT := $(DRC_DIR)/drc.rpt
drc_session = DRC_DEF=$(1) $(2) /usr/bin/time -f 'elapsed_s %e\npeak_kb %M' -o $(3).time \
    openroad -no_splash -threads $(DRC_THREADS) -exit scripts/openroad_drc.tcl > $(3).log 2>&1
DRC_TRACE = $(PYTHON_EXE) scripts/openroad_drc_trace.py

.PHONY: openroad-drc openroad-drc-trace openroad-drc-bad

# The release layout is not rebuilt from here, so a missing DEF fails the target.
openroad-drc:
	test -f $(RELEASE_DEF) || { echo "no release DEF $(RELEASE_DEF)"; exit 1; }
	mkdir -p $(DRC_DIR)
	$(call drc_session,$(RELEASE_DEF),DRC_REPORT=$(DRC_REPORT),$(DRC_DIR)/drc)
	python3 scripts/openroad_drc.py --report $(DRC_REPORT) --def $(RELEASE_DEF) --log $(DRC_DIR)/drc.log \
	    --time-log $(DRC_DIR)/drc.time --places $(DRC_DIR)/places.tsv | tee $(DRC_DIR)/summary.txt

# TRACE
# The seeded patch sits beside a wire of the release layout, so its place is fixed with the test case.
DRC_PATCH_POINT := 77.747 51.495
DRC_MACRO_EDIT := tests/cases/gate_macro_off_grid.awk
# West edge of lane 2's look-ahead macro, where its M4 pins start.
DRC_MACRO_POINT := 33.778 102.720
drc_window = $(shell echo $(2) | awk '{ printf "%s %.3f %.3f %.3f %.3f", "$(1)", $$1 - $(3) / 2, $$2 - $(3) / 2, $$1 + $(3) / 2, $$2 + $(3) / 2 }')
drc_gds = $(DRC_TRACE) gds --report $(1) --gds $(2) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --tech-lef $(TECH_LEF)
drc_near = $(DRC_TRACE) near --report $(DRC_TRACE_DIR)/$(1).rpt --point $(2) --layer $(3) --want $(4)

openroad-drc-trace:
	test -f $(DRC_REPORT) || { echo "no checker report $(DRC_REPORT): run make openroad-drc first"; exit 1; }
	test -f $(RELEASE_GDS) || { echo "no release GDS $(RELEASE_GDS)"; exit 1; }
	mkdir -p $(DRC_TRACE_DIR)
	python3 scripts/openroad_drc.py --report $(DRC_REPORT) --def $(RELEASE_DEF) > /dev/null

# KLAYOUT
	$(call drc_gds,$(DRC_REPORT),$(RELEASE_GDS)) | tee $(DRC_TRACE_DIR)/gds.txt
	$(DRC_TRACE) tiles --report $(DRC_REPORT) --log $(DRC_DIR)/drc.log | tee $(DRC_TRACE_DIR)/tiles.txt

# WINDOWS
# The clean layout is also checked in the small windows of both seeded faults, where it must stay silent.
	$(DRC_TRACE) windows --report $(DRC_REPORT) --work $(DRC_TRACE_DIR)/windows > $(DRC_TRACE_DIR)/windows.txt
	{ cat $(DRC_TRACE_DIR)/windows.txt; \
	  echo "$(call drc_window,$(DRC_TRACE_DIR)/clean_patch_2um.rpt,$(DRC_PATCH_POINT),2)"; \
	  echo "$(call drc_window,$(DRC_TRACE_DIR)/clean_macro_2um.rpt,$(DRC_MACRO_POINT),2)"; } \
	    > $(DRC_TRACE_DIR)/windows_clean.txt
	$(call drc_session,$(RELEASE_DEF),DRC_WINDOWS=$(DRC_TRACE_DIR)/windows_clean.txt,$(DRC_TRACE_DIR)/windows)
	$(DRC_TRACE) tabulate --report $(DRC_REPORT) --windows $(DRC_TRACE_DIR)/windows.txt | tee $(DRC_TRACE_DIR)/windows_table.txt
	$(call drc_near,clean_patch_2um,$(DRC_PATCH_POINT),M3,none)
	$(call drc_near,clean_macro_2um,$(DRC_MACRO_POINT),M4,none)

# SEEDED FAULTS
	awk -f tests/cases/drc_m3_patch.awk $(RELEASE_DEF) > $(DRC_TRACE_DIR)/m3_patch.def
	! cmp -s $(RELEASE_DEF) $(DRC_TRACE_DIR)/m3_patch.def
	awk -f $(DRC_MACRO_EDIT) $(RELEASE_DEF) > $(DRC_TRACE_DIR)/macro_off_grid.def
	! cmp -s $(RELEASE_DEF) $(DRC_TRACE_DIR)/macro_off_grid.def
	echo "$(call drc_window,$(DRC_TRACE_DIR)/m3_patch_2um.rpt,$(DRC_PATCH_POINT),2)" > $(DRC_TRACE_DIR)/windows_patch.txt
	echo "$(call drc_window,$(DRC_TRACE_DIR)/macro_off_grid_2um.rpt,$(DRC_MACRO_POINT),2)" > $(DRC_TRACE_DIR)/windows_macro.txt
	$(call drc_session,$(DRC_TRACE_DIR)/m3_patch.def,DRC_WINDOWS=$(DRC_TRACE_DIR)/windows_patch.txt,$(DRC_TRACE_DIR)/m3_patch)
	$(call drc_session,$(DRC_TRACE_DIR)/macro_off_grid.def,DRC_WINDOWS=$(DRC_TRACE_DIR)/windows_macro.txt,$(DRC_TRACE_DIR)/macro_off_grid)
	python3 scripts/openroad_drc.py --report $(DRC_TRACE_DIR)/m3_patch_2um.rpt --def $(DRC_TRACE_DIR)/m3_patch.def \
	    --log $(DRC_TRACE_DIR)/m3_patch.log | tee $(DRC_TRACE_DIR)/m3_patch.txt
	grep -q '^FIGURE drc_markers [1-9]' $(DRC_TRACE_DIR)/m3_patch.txt
	$(call drc_near,m3_patch_2um,$(DRC_PATCH_POINT),M3,some)
	python3 scripts/openroad_drc.py --report $(DRC_TRACE_DIR)/macro_off_grid_2um.rpt \
	    --def $(DRC_TRACE_DIR)/macro_off_grid.def --log $(DRC_TRACE_DIR)/macro_off_grid.log | tee $(DRC_TRACE_DIR)/macro_off_grid.txt
	grep -q '^FIGURE drc_markers [1-9]' $(DRC_TRACE_DIR)/macro_off_grid.txt
	$(call drc_near,macro_off_grid_2um,$(DRC_MACRO_POINT),M4,some)

# The patched copy is streamed like the release GDS, and KLayout must find the patch's faults there.
	rm -rf $(DRC_TRACE_DIR)/kit
	mkdir -p $(DRC_TRACE_DIR)/kit
	cp $(PLATFORM_DIR)/KLayout/asap7.lyt $(GDS_FILES) $(DRC_TRACE_DIR)/kit/
	$(PYTHON_EXE) flow/stream_gds.py --tech $(DRC_TRACE_DIR)/kit/asap7.lyt --def $(DRC_TRACE_DIR)/m3_patch.def \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --cells $(addprefix $(DRC_TRACE_DIR)/kit/,$(notdir $(GDS_FILES))) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(DRC_TRACE_DIR)/m3_patch.gds > $(DRC_TRACE_DIR)/m3_patch_gds.log
	$(call drc_gds,$(DRC_TRACE_DIR)/m3_patch_2um.rpt,$(DRC_TRACE_DIR)/m3_patch.gds) | tee $(DRC_TRACE_DIR)/m3_patch_gds.txt
	grep -q '^FIGURE drc_gds_faults_near_markers [1-9]' $(DRC_TRACE_DIR)/m3_patch_gds.txt

# UNREADABLE REPORTS
# A missing report or a line the parser does not know must stop the summary, never give zero.
	status=0; python3 scripts/openroad_drc.py --report $(DRC_TRACE_DIR)/missing.rpt --def $(RELEASE_DEF) \
	    > $(DRC_TRACE_DIR)/missing.txt || status=$$?; test $$status -eq 2
	{ cat $(DRC_TRACE_DIR)/m3_patch_2um.rpt; echo "violation count: 0"; } > $(DRC_TRACE_DIR)/unparsed.rpt
	status=0; python3 scripts/openroad_drc.py --report $(DRC_TRACE_DIR)/unparsed.rpt --def $(RELEASE_DEF) \
	    > $(DRC_TRACE_DIR)/unparsed.txt || status=$$?; test $$status -eq 2 && grep -q 'unparsed line' $(DRC_TRACE_DIR)/unparsed.txt
	@echo "the checker reported both seeded faults and the summary refused both unreadable reports"

# SEEDED LAYOUT
# The whole-layout run must also report both seeded faults. It takes the memory of a full run.
DRC_BAD_DIR := $(DRC_DIR)/bad

openroad-drc-bad:
	test -f $(RELEASE_DEF) || { echo "no release DEF $(RELEASE_DEF)"; exit 1; }
	mkdir -p $(DRC_BAD_DIR)
	awk -f tests/cases/drc_m3_patch.awk $(RELEASE_DEF) | awk -f $(DRC_MACRO_EDIT) > $(DRC_BAD_DIR)/seeded.def
	test $$(diff $(RELEASE_DEF) $(DRC_BAD_DIR)/seeded.def | grep -c '^>') -eq 2
	$(call drc_session,$(DRC_BAD_DIR)/seeded.def,DRC_REPORT=$(DRC_BAD_DIR)/drc.rpt,$(DRC_BAD_DIR)/drc)
	python3 scripts/openroad_drc.py --report $(DRC_BAD_DIR)/drc.rpt --def $(DRC_BAD_DIR)/seeded.def \
	    --log $(DRC_BAD_DIR)/drc.log --time-log $(DRC_BAD_DIR)/drc.time | tee $(DRC_BAD_DIR)/summary.txt
	$(DRC_TRACE) near --report $(DRC_BAD_DIR)/drc.rpt --point $(DRC_PATCH_POINT) --layer M3 --want some
	$(DRC_TRACE) near --report $(DRC_BAD_DIR)/drc.rpt --point $(DRC_MACRO_POINT) --layer M4 --want some
	@echo "the whole-layout run reported both seeded faults"
