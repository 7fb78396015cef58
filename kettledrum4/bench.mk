# FOUR-LANE BENCH
# make bench BLOCK=kettledrum4 runs the locked testbench's own make file on the derivative's copy.
# Its file lists and period come from the copy's design file, which its BENCH_JSON reads in place
# of design.json, and it builds in the derivative's folder. The shell settings are passed on,
# because its loop needs bash.
DERIVATIVE_BENCH_DIR := $(BUILD_DIR)/tb/bench

.PHONY: bench bench-build

bench bench-build: $(DERIVATIVE_DESIGN)
	$(MAKE) --no-print-directory -f tb/bench.mk $@ SHELL=$(SHELL) .SHELLFLAGS='$(.SHELLFLAGS)' \
	    BENCH_DIR=$(DERIVATIVE_BENCH_DIR) \
	    "BENCH_JSON=python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(\$$(1))' $<"
