# LOCAL CLOCK GATES
# The testbench drives the block at its ports and watches the lanes' local gates through hierarchical
# names. The self-test's fault models stand in for models/*.v, so that a run leaves a fail bit to hold.
GATES_DIR := $(BUILD_DIR)/checks/gates
GATES_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
GATES_MODELS := $(wildcard tb/cells/*.sv) tb/kettledrum_ref_pkg.sv tests/mbist/macros/mbist_fault_pkg.sv \
    tests/mbist/macros/fakeram_256x64.sv tests/mbist/macros/fakeregfile_32x46.sv
GATES_BENCH := tests/gates/gates_tb.sv

# RELEASE 2.0 REFERENCE
# The 2.0 RTL runs beside the block with every module renamed, and its ports must match in every
# cycle. It is copied from the frozen 2.0 sources, one file per module, once they match their list.
GATES_REFERENCE_SOURCE := releases/2.0
GATES_REFERENCE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATES_REFERENCE_SOURCE)/design.json"))["files"]))')
GATES_REFERENCE_DIR := $(GATES_DIR)/release_2_0
GATES_REFERENCE_RTL := $(addprefix $(GATES_REFERENCE_DIR)/,$(GATES_REFERENCE_FILES))
GATES_MODULES := $(basename $(notdir $(GATES_REFERENCE_FILES)))
GATES_RENAME := $(foreach m,$(GATES_MODULES),-e 's/^module $(m)\b/module $(m)_2_0/' \
    -e 's/^\(\s*\)$(m)\(\s\+\(\#\|u_\)\)/\1$(m)_2_0\2/')

$(GATES_REFERENCE_DIR)/copied: $(addprefix $(GATES_REFERENCE_SOURCE)/,$(GATES_REFERENCE_FILES)) \
    $(GATES_REFERENCE_SOURCE).sha256 scripts/check_frozen.py tests/gates/gates.mk
	rm -rf $(GATES_REFERENCE_DIR)
	mkdir -p $(GATES_REFERENCE_DIR)
	python3 scripts/check_frozen.py --root $(GATES_REFERENCE_SOURCE) --list $(GATES_REFERENCE_SOURCE).sha256 \
	    > $(GATES_REFERENCE_DIR)/frozen.txt || { cat $(GATES_REFERENCE_DIR)/frozen.txt; exit 1; }
	cd $(GATES_REFERENCE_SOURCE) && cp --parents $(GATES_REFERENCE_FILES) $(abspath $(GATES_REFERENCE_DIR))/
	sed -i $(GATES_RENAME) $(GATES_REFERENCE_RTL)
	test $$(cat $(GATES_REFERENCE_RTL) | grep -c '^module [a-z0-9_]*_2_0 ') -eq $(words $(GATES_MODULES))
	touch $@

GATES_RUN = python3 tests/gates/run_gates.py --simulator "$(SIMULATOR)" --reference

.PHONY: gates gates-verilator gates-bad

# Five lanes and four, from the same RTL. The runner exits 1 on a missed check and 2 when the
# testbench could not run or left a kind of check unrun.
gates: $(GATES_RTL) $(GATES_MODELS) $(GATES_BENCH) tests/gates/run_gates.py $(GATES_REFERENCE_DIR)/copied
	mkdir -p $(GATES_DIR)
	status5=0; status4=0; \
	$(GATES_RUN) --lanes 5 --work $(GATES_DIR)/lanes5 --sources $(GATES_MODELS) $(GATES_REFERENCE_RTL) $(GATES_RTL) \
	    $(GATES_BENCH) > $(GATES_DIR)/lanes5.txt || status5=$$?; \
	$(GATES_RUN) --lanes 4 --work $(GATES_DIR)/lanes4 --sources $(GATES_MODELS) $(GATES_REFERENCE_RTL) $(GATES_RTL) \
	    $(GATES_BENCH) > $(GATES_DIR)/lanes4.txt || status4=$$?; \
	cat $(GATES_DIR)/lanes5.txt $(GATES_DIR)/lanes4.txt; \
	test $$status5 -eq 0 && test $$status4 -eq 0

# The same testbench built by Verilator, as sign-off runs the main testbench.
gates-verilator: $(GATES_RTL) $(GATES_MODELS) $(GATES_BENCH) tests/gates/run_gates.py $(GATES_REFERENCE_DIR)/copied
	mkdir -p $(GATES_DIR)
	python3 tests/gates/run_gates.py --verilator --reference --lanes 5 --work $(GATES_DIR)/verilator \
	    --sources $(GATES_MODELS) $(GATES_REFERENCE_RTL) $(GATES_RTL) $(GATES_BENCH) | tee $(GATES_DIR)/verilator.txt

# BAD INPUTS
# Copies of rtl/, each with one fault that a check must find:
#   write_late     the write-data gates take lane_we itself, so they open one cycle after the word's edge
#   read_late      the read-data gates take read_table itself, so they open one cycle after the word's edge
#   test_late      the self-test gate enables pass through one more register, so they open at S+3
#   no_reset       the self-test gates lose their reset terms, so a reset between runs never flushes them
#   read_no_reset  the read-data gates lose their reset terms, so a reset leaves the last word read
#   no_shift       one write-data gate has its test enable tied low
# Each copy must end in exit 1 with misses of its own kind, and each edit must change the file.
GATES_BAD_DIR := $(GATES_DIR)/bad
GATES_BAD_CASES := write_late:write read_late:read test_late:run no_reset:flush read_no_reset:flush no_shift:shift
gates_bad_edit_write_late := rtl/kettledrum.sv:1 -e 's/^\(    \.write_start       \)(write_start),$$/\1(tbl_we),/'
gates_bad_edit_read_late := rtl/cal_read.sv:1 -e 's/^\(  assign read_start = \)address_read;$$/\1read_table;/'
gates_bad_edit_test_late := rtl/core_ctrl.sv:3 \
    -e 's/^\(  logic \[LANES-1:0\] \)test_gate_next;$$/&\n\1test_gate_late;/' \
    -e 's/^\(    \)test_gate_enable <= test_gate_next;$$/\1test_gate_late <= test_gate_next;\n\1test_gate_enable <= test_gate_late;/'
gates_bad_edit_no_reset := rtl/core_ctrl.sv:1 \
    -e 's/^\(  assign test_gate_next = \){LANES{core_reset | mbist_run}} | lane_reset_active;$$/\1{LANES{mbist_run}};/'
gates_bad_edit_read_no_reset := rtl/core_ctrl.sv:1 \
    -e 's/^\(  assign read_gate_next = \){LANES{core_reset}} | lane_reset_active | read_start;$$/\1read_start;/'
gates_bad_edit_no_shift := rtl/cal_read.sv:1 -e '0,/(scan_en),$$/s/(scan_en),$$/(1'"'"'b0),/'

gates-bad: $(GATES_RTL) $(GATES_MODELS) $(GATES_BENCH) tests/gates/run_gates.py $(GATES_REFERENCE_DIR)/copied
	rm -rf $(GATES_BAD_DIR)
	mkdir -p $(GATES_BAD_DIR)
	for entry in $(GATES_BAD_CASES); do \
	    name=$${entry%%:*}; kind=$${entry#*:}; copy=$(GATES_BAD_DIR)/$$name; \
	    mkdir -p $$copy; cp --parents $(GATES_RTL) $$copy/; \
	    case $$name in \
	        write_late) set -- $(gates_bad_edit_write_late) ;; \
	        read_late) set -- $(gates_bad_edit_read_late) ;; \
	        test_late) set -- $(gates_bad_edit_test_late) ;; \
	        no_reset) set -- $(gates_bad_edit_no_reset) ;; \
	        read_no_reset) set -- $(gates_bad_edit_read_no_reset) ;; \
	        no_shift) set -- $(gates_bad_edit_no_shift) ;; \
	    esac; \
	    file=$${1%:*}; lines=$${1#*:}; shift; \
	    sed -i "$$@" $$copy/$$file; \
	    changed=$$(diff $$file $$copy/$$file | grep -c '^>' || true); \
	    test "$$changed" -eq "$$lines" || { echo "$$name: $$changed lines of $$file changed, expected $$lines"; exit 1; }; \
	    status=0; $(GATES_RUN) --lanes 5 --work $$copy/run --sources $(GATES_MODELS) $(GATES_REFERENCE_RTL) \
	        $(addprefix $$copy/,$(GATES_RTL)) $(GATES_BENCH) > $$copy/result.txt || status=$$?; \
	    grep -m 3 '^MISS' $$copy/result.txt || true; tail -1 $$copy/result.txt; \
	    if test $$status -eq 1 && grep -q "^MISS $$kind:" $$copy/result.txt; then echo "$$name: refused"; \
	    else echo "$$name: not refused (exit $$status)"; exit 1; fi; \
	done
	@echo "the gate testbench refused every bad copy"
