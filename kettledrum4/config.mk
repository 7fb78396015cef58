# DESIGN
export DESIGN := kettledrum4
export LANES := 4

# SOURCES
# Release 1.3 is the 1.2 sources, the frozen 1.0 files with the patches of eco/, patched once more
# for the top's name and lane count. Releases 2.0 and 2.1 are the five-lane sources of their release
# (2.0 frozen in releases/2.0, 2.1 the current ones), turned into the derivative by a script. The
# file list is that of the five-lane design file with the top renamed.
DERIVATIVE_SRC := $(BUILD_DIR)/src
DERIVATIVE_DESIGN := $(DERIVATIVE_SRC)/design.json
DERIVATIVE_BASE := $(if $(FROZEN_RELEASE),$(FROZEN_DIR)/design.json,design.json)
DERIVATIVE_RTL_FILES := $(addprefix $(DERIVATIVE_SRC)/,$(patsubst rtl/kettledrum.sv,rtl/$(DESIGN).sv,\
    $(call design_files,$(DERIVATIVE_BASE))))

# PLACEMENT
# Spares are placed with the logic in 1.3 too, so that later fixes of the derivative can be metal-only.
export SPARES_AT_PLACE := 1

# CHECKS
# Four 42 um macros need 168 um of core height, which 62% gives with room to spare, so the short-core
# case of check-bad needs a higher utilization than at five lanes.
SHORT_CORE_UTILIZATION := 0.90
