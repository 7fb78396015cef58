BENCH_DIR := build/tb/bench
BENCH_JSON = python3 -c 'import json, sys; d = json.load(open("design.json")); print($(1))'
BENCH_RTL := $(shell $(call BENCH_JSON," ".join(d["files"])))
BENCH_TB := $(shell $(call BENCH_JSON," ".join(d["bench"]["files"])))
BENCH_TOP := $(shell $(call BENCH_JSON,d["bench"]["top"]))
BENCH_PERIOD := $(shell $(call BENCH_JSON,d["clocks"][0]["period_ns"]))
BENCH_MODELS := $(wildcard tb/cells/*.sv) models/fakeram_256x64.v models/fakeregfile_32x46.v
BENCH_EXE := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-build

bench-build: $(BENCH_EXE)

$(BENCH_EXE): $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS) design.json
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj \
	    $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	    || (tail -20 $(BENCH_DIR)/build.log; exit 1)

# Every plusargs entry runs once from the project root, as sign-off runs it.
bench: $(BENCH_EXE)
	@status=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    start=$$(date +%s.%N); \
	    timeout 120 $(BENCH_EXE) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	    end=$$(date +%s.%N); \
	    last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -1); \
	    printf '%-32s %6.2f s  %s\n' "$$args" $$(awk "BEGIN {print $$end - $$start}") "$$last"; \
	    if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then status=1; fi; \
	done < <($(call BENCH_JSON,"\n".join(d["bench"]["plusargs"]))); \
	exit $$status
