# HAND-OFF VIEWS
# The layout tool writes one timing model a session and corner. The slow session also writes the
# abstract, the parasitics and both netlists.
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_RUN_DIR := $(VIEWS_DIR)/run
VIEW_SDC := $(VIEW_RUN_DIR)/func_model.sdc
VIEW_INPUTS := $(call LAYOUT_DB,final) flow/setup.tcl flow/views.tcl $(VIEW_SDC)
SLOW_VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),_ss.lib .lef .spef .v _physical.v)
VIEWS := $(SLOW_VIEWS) $(VIEWS_DIR)/$(DESIGN)_tt.lib $(VIEWS_DIR)/$(DESIGN)_ff.lib \
    $(addprefix $(VIEWS_DIR)/,$(DESIGN).gds $(DESIGN).def func.sdc shift.sdc)
view_run = VIEW_CORNER=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEW_SDC) \
    $(PNR) -log $(VIEW_RUN_DIR)/views_$(1).log flow/views.tcl > /dev/null

# write_timing_model counts a port's driving cell into every arc from it, so the models are written
# from a copy of the functional constraints without set_driving_cell.
$(VIEW_SDC): $(SDC_FILE)
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	grep -q set_driving_cell $< && ! grep -q set_driving_cell $@

$(SLOW_VIEWS) &: $(VIEW_INPUTS)
	$(call view_run,SS)

$(VIEWS_DIR)/$(DESIGN)_tt.lib: $(VIEW_INPUTS)
	$(call view_run,TT)

$(VIEWS_DIR)/$(DESIGN)_ff.lib: $(VIEW_INPUTS)
	$(call view_run,FF)

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).def: $(call LAYOUT_DB,final)
	mkdir -p $(@D)
	cp $(ROUTED_DEF) $@

$(VIEWS_DIR)/func.sdc: $(SDC_FILE)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/shift.sdc: $(SHIFT_SDC_FILE)
	mkdir -p $(@D)
	cp $< $@

views: $(VIEWS)
	for file in $^; do test -s $$file; done
	ls -l $^
