# RELEASE 1.1
# The 1.0 sources stay as released, so that the base layout rebuilds bit for bit. Release 1.1 is the
# patches in eco/ applied to a copy of the frozen 1.0 RTL and tests, and the ECO stage on the routed
# 1.0 database.
ECO_DIR := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY := rtl tb tests/reset tests/scan models design.json
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_NETLIST := $(ECO_DIR)/synth/$(DESIGN).v
ECO_RTL_FILES = $(call design_files,$(ECO_DESIGN))

# The copy's design file names its sources from the project root, as sign-off reads it.
$(ECO_DESIGN): $(FROZEN_STAMP) $(ECO_PATCHES) eco/eco.mk scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(FROZEN_DIR) && cp -r --parents $(ECO_COPY) $(abspath $(ECO_SRC))/
	for patch in $(ECO_PATCHES); do patch -p1 --batch --quiet -d $(ECO_SRC) -i $(CURDIR)/$$patch; done
	python3 scripts/eco_design.py $(ECO_SRC)

.PHONY: eco-src
eco-src: $(ECO_DESIGN)

# PATCH
# The changed registers and outputs are found by comparing each candidate's cone in both netlists,
# with registers matched by name, and their cones are written as commands for the ECO stage.
ECO_PATCH := $(ECO_DIR)/patch.tcl

$(ECO_PATCH): $(ECO_NETLIST) $(NETLIST) flow/eco_cones.py
	python3 flow/eco_cones.py --netlist $(ECO_NETLIST) --base $(NETLIST) --lib $(LIB_FILES) \
	    --work $(ECO_DIR)/cones --out $@ | tee $(ECO_DIR)/cones.txt

# ECO STAGE
# It starts only from the released layout, so the base DEF must hash to the release's.
ECO_STAGE := eco/layout
ECO_LAYOUT_DIR := $(BUILD_DIR)/$(ECO_STAGE)
ECO_LAYOUT := $(ECO_LAYOUT_DIR)/$(DESIGN).odb
ECO_DEF := $(ECO_LAYOUT_DIR)/$(DESIGN).def
ECO_GDS := $(ECO_LAYOUT_DIR)/$(DESIGN).gds
eco/layout_INPUTS := flow/setup.tcl flow/scenes.tcl flow/eco.tcl flow/spares.tcl flow/clock_report.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) \
    eco/base.sha256
eco/layout_VARS := LAYOUT_DONT_USE HOLD_MARGIN CLOCK_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_TIME_LIMIT \
    FILL_CELLS SPINE_WIDTH SPARE_SHARE SPARE_TIE_CELL SPARE_CLUSTER_SIZE

$(ECO_LAYOUT_DIR)/inputs.sha: $(BUILD_DIR)/final/inputs.sha $(ECO_PATCH)
$(ECO_LAYOUT): | $(call LAYOUT_DB,final)

$(ECO_GDS): $(ECO_LAYOUT) flow/stream_gds.py
	rm -rf $(ECO_LAYOUT_DIR)/kit
	mkdir -p $(ECO_LAYOUT_DIR)/kit
	cp $(PLATFORM_DIR)/KLayout/asap7.lyt $(GDS_FILES) $(ECO_LAYOUT_DIR)/kit/
	$(PYTHON_EXE) flow/stream_gds.py --tech $(ECO_LAYOUT_DIR)/kit/asap7.lyt --def $(ECO_DEF) \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --cells $(addprefix $(ECO_LAYOUT_DIR)/kit/,$(notdir $(GDS_FILES))) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ | tee $(ECO_LAYOUT_DIR)/gds.log

# RELEASE 1.2
# A metal-only change of the 1.1 layout: eco/flag_scan.tcl moves the table-address flag onto a spare
# scan flop and links it into the bus chain. The stage starts only from the released 1.1 layout,
# changes metal and vias only, and is judged by sign-off's frozen check against that layout.
METAL_PATCH ?= eco/flag_scan.tcl
METAL_STAGE ?= eco/metal
METAL_DIR := $(BUILD_DIR)/$(METAL_STAGE)
METAL_LAYOUT := $(METAL_DIR)/$(DESIGN).odb
METAL_DEF := $(METAL_DIR)/$(DESIGN).def
METAL_GDS := $(METAL_DIR)/$(DESIGN).gds
$(METAL_STAGE)_INPUTS := flow/setup.tcl flow/scenes.tcl flow/eco.tcl flow/spares.tcl flow/eco_paths.tcl flow/clock_report.tcl \
    $(SDC_FILE) $(SHIFT_SDC_FILE) eco/base_1_1.sha256 $(METAL_PATCH)
$(METAL_STAGE)_VARS := LAYOUT_DONT_USE CLOCK_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_TIME_LIMIT

$(METAL_DIR)/inputs.sha: $(ECO_LAYOUT_DIR)/inputs.sha
$(METAL_LAYOUT): | $(ECO_LAYOUT)

$(METAL_GDS): $(METAL_LAYOUT) flow/stream_gds.py
	rm -rf $(METAL_DIR)/kit
	mkdir -p $(METAL_DIR)/kit
	cp $(PLATFORM_DIR)/KLayout/asap7.lyt $(GDS_FILES) $(METAL_DIR)/kit/
	$(PYTHON_EXE) flow/stream_gds.py --tech $(METAL_DIR)/kit/asap7.lyt --def $(METAL_DEF) \
	    --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --cells $(addprefix $(METAL_DIR)/kit/,$(notdir $(GDS_FILES))) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ | tee $(METAL_DIR)/gds.log

# TARGETS
# The ECO stages start only from the five-lane 1.x layouts, whose base DEFs eco/base.sha256 and
# eco/base_1_1.sha256 name.
.PHONY: eco eco-gds eco-metal eco-metal-gds eco-metal-example
ifneq ($(filter kettledrum/1.0 kettledrum/1.1 kettledrum/1.2,$(BLOCK)/$(RELEASE)),)
eco: $(ECO_LAYOUT)
eco-gds: $(ECO_GDS)
eco-metal: $(METAL_LAYOUT)
eco-metal-gds: $(METAL_GDS)

# The example of the metal-only path moves a spare inverter's input from its tie to a live net,
# which leaves the function unchanged, and is judged by the frozen check alone.
eco-metal-example:
	$(MAKE) eco-metal METAL_PATCH=tests/cases/eco_metal_spare.tcl METAL_STAGE=eco/metal_example
	signoff run signoff/$(DESIGN)_metal.toml --only frozen --out build/signoff/metal 2>&1 \
	    | tee $(BUILD_DIR)/eco/metal_example/frozen.log
	grep -q '^PASS  frozen' $(BUILD_DIR)/eco/metal_example/frozen.log
else
eco eco-gds eco-metal eco-metal-gds eco-metal-example:
	@echo "the ECO stages start only from the five-lane 1.x layouts: build them with BLOCK=kettledrum and RELEASE=1.1 or 1.2"
	@exit 1
endif
