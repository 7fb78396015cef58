# DERIVATIVE SOURCES
# The copy holds the sources of release 1.2 and the derivative's own patches. Its design file names
# them from the project root, as sign-off reads it.
DERIVATIVE_PATCHES := $(sort $(wildcard eco/*.patch)) kettledrum4/rtl.patch kettledrum4/tests.patch
DERIVATIVE_COPY := rtl tb tests models design.json

ifneq ($(DERIVATIVE_SRC),)
$(DERIVATIVE_DESIGN): $(DERIVATIVE_PATCHES) $(shell find $(DERIVATIVE_COPY) -type f) kettledrum4/derivative.mk \
    scripts/eco_design.py
	rm -rf $(DERIVATIVE_SRC)
	mkdir -p $(DERIVATIVE_SRC)
	cp -r $(DERIVATIVE_COPY) $(DERIVATIVE_SRC)/
	for patch in $(DERIVATIVE_PATCHES); do patch -p1 --batch --quiet -d $(DERIVATIVE_SRC) -i $(CURDIR)/$$patch; done
	python3 scripts/eco_design.py $(DERIVATIVE_SRC)

$(DERIVATIVE_RTL_FILES): $(DERIVATIVE_DESIGN) ;
endif

.PHONY: derivative-src
derivative-src: $(DERIVATIVE_DESIGN)
