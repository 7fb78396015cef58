# CORDIC WIDTH PROOF
# rtl/cordic_vec.sv runs beside the released 2.0 cordic_vec on every one of the 2^32 inputs, one a
# cycle. Every output is compared 17 edges after its capture and every stage register at each edge.
# The reference is read from the frozen 2.0 sources and takes the name cordic_vec_2_0 in a copy.
# PROOF_THREADS splits the inputs into that many fixed slices.
REFERENCE_CORDIC ?= releases/2.0/rtl/cordic_vec.sv
PROOF_THREADS ?= 8
PROOF_DIR := build/proof
PROOF_SOURCES := tests/proof/cordic_pair.sv tests/proof/cordic_proof.cpp
PROOF_INPUTS := 4294967296
PROOF_CLEAN := $(PROOF_INPUTS) of $(PROOF_INPUTS) inputs compared, 0 mismatches, 0 stage mismatches, \
    0 stages narrower than their range, 0 stages with constant bits not as wired

# $(1) the run's folder, $(2) the cordic_vec under test
proof_build = rm -rf $(1) && mkdir -p $(1) && \
    sed 's/^module cordic_vec (/module cordic_vec_2_0 (/' $(REFERENCE_CORDIC) > $(1)/cordic_vec_2_0.sv && \
    grep -q '^module cordic_vec_2_0 (' $(1)/cordic_vec_2_0.sv && \
    { $(call cordic_proof_program,$(1)/obj,$(1)/cordic_vec_2_0.sv $(2) $(PROOF_SOURCES)) > $(1)/build.log 2>&1 \
    || { tail -20 $(1)/build.log; exit 2; }; }

proof_run = status=0; $(1)/obj/cordic_proof --rtl $(2) --threads $(PROOF_THREADS) > $(1)/proof.log 2>&1 \
    || status=$$?; cat $(1)/proof.log

.PHONY: cordic-proof cordic-proof-bad

cordic-proof: $(REFERENCE_CORDIC) rtl/cordic_vec.sv $(PROOF_SOURCES)
	$(call proof_build,$(PROOF_DIR)/current,rtl/cordic_vec.sv)
	$(call proof_run,$(PROOF_DIR)/current,rtl/cordic_vec.sv); test $$status -eq 0 \
	    && grep -qx 'CORDIC PROOF PASS' $(PROOF_DIR)/current/proof.log \
	    && grep -qx '$(PROOF_CLEAN)' $(PROOF_DIR)/current/proof.log

# BAD COPIES
# Each copy must fail the proof with its own finding:
#   narrow    stage 0's y one bit narrower, which wraps only on y = +2^18, the fold of in_q = -32768
#             with a negative in_i, so only an exhaustive run reaches it: output mismatches
#   constant  the parity bit of stage 4's z wired as 0 instead of 1: stage and output mismatches,
#             and stage 4's wired constant differs from the one found
#   stored    stage 0 stores x and y bit 2, which is always zero: no mismatch, but a constant bit
#             that the RTL does not wire
PROOF_BAD_DIR := $(PROOF_DIR)/bad
proof_bad_edit_narrow := s/(localparam int Y_WIDTH [^=]*= '\{)20,/\119,/
proof_bad_edit_constant := s/^(    )19'h00001, (19'h00000, 19'h00001, 19'h00000,)$$/\119'h00000, \2/
proof_bad_edit_stored := s/(localparam int XY_ZERO_BITS [^=]*= '\{)3,/\12,/

# $(1) the case. The edit must change exactly one line, and the proof must fail.
proof_bad = sed -E "$(proof_bad_edit_$(1))" rtl/cordic_vec.sv > $(PROOF_BAD_DIR)/cordic_vec_$(1).sv && \
    test $$(diff rtl/cordic_vec.sv $(PROOF_BAD_DIR)/cordic_vec_$(1).sv | grep -c '^>') -eq 1 && \
    $(call proof_build,$(PROOF_BAD_DIR)/$(1),$(PROOF_BAD_DIR)/cordic_vec_$(1).sv) && \
    { $(call proof_run,$(PROOF_BAD_DIR)/$(1),$(PROOF_BAD_DIR)/cordic_vec_$(1).sv); test $$status -eq 1; } && \
    grep -qx 'CORDIC PROOF FAIL' $(PROOF_BAD_DIR)/$(1)/proof.log

cordic-proof-bad: $(REFERENCE_CORDIC) rtl/cordic_vec.sv $(PROOF_SOURCES)
	rm -rf $(PROOF_BAD_DIR)
	mkdir -p $(PROOF_BAD_DIR)
	$(call proof_bad,narrow) && grep -q '^  mismatch at edge' $(PROOF_BAD_DIR)/narrow/proof.log
	$(call proof_bad,constant) && grep -q '^  mismatch at edge' $(PROOF_BAD_DIR)/constant/proof.log \
	    && grep -q '^  stage 4 differs at edge' $(PROOF_BAD_DIR)/constant/proof.log \
	    && grep -q '^    4  .*  WRONG$$' $(PROOF_BAD_DIR)/constant/proof.log
	$(call proof_bad,stored) && grep -q '^    0  000007  000003  .*  WRONG$$' $(PROOF_BAD_DIR)/stored/proof.log \
	    && grep -q ' 0 mismatches, 0 stage mismatches, ' $(PROOF_BAD_DIR)/stored/proof.log
	@echo "the proof refused every bad copy"
