# DESIGN
export DESIGN := kettledrum4
export LANES := 4
RELEASE := 1.3

# SOURCES
# The 1.2 sources, the 1.0 files with the patches of eco/, copied and patched once more for the top's
# name and lane count. The file list is that of the five-lane design file with the top renamed.
DERIVATIVE_SRC := build/$(DESIGN)/src
DERIVATIVE_DESIGN := $(DERIVATIVE_SRC)/design.json
DERIVATIVE_RTL_FILES := $(addprefix $(DERIVATIVE_SRC)/,$(patsubst rtl/kettledrum.sv,rtl/$(DESIGN).sv,\
    $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')))

# PLACEMENT
# Spares are placed with the logic, so that later fixes of the derivative can be metal-only. The
# five-lane flow places none, so that its 1.0 layout stays as released.
export SPARES_AT_PLACE := 1

# CHECKS
# Four 42 um macros need 168 um of core height, which 62% gives with room to spare, so the short-core
# case of check-bad needs a higher utilization than at five lanes.
SHORT_CORE_UTILIZATION := 0.90
