# CORDIC WIDTH PROOF
# rtl/cordic_vec.sv runs beside the released 2.0 cordic_vec on every one of the 2^32 inputs, one a
# cycle, and every output is compared 17 edges after its capture. The reference is read from the
# frozen 2.0 sources and takes the name cordic_vec_2_0 in a copy. PROOF_THREADS splits the inputs
# into that many fixed slices.
REFERENCE_CORDIC ?= releases/2.0/rtl/cordic_vec.sv
PROOF_THREADS ?= 8
PROOF_DIR := build/proof
PROOF_SOURCES := tests/proof/cordic_pair.sv tests/proof/cordic_proof.cpp
PROOF_INPUTS := 4294967296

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
	    && grep -q '^$(PROOF_INPUTS) of $(PROOF_INPUTS) inputs compared, 0 mismatches, 0 stages' $(PROOF_DIR)/current/proof.log

# A copy with stage 0's y one bit narrower must fail with mismatches. It wraps only on y = +2^18,
# the fold of in_q = -32768 with a negative in_i, so only an exhaustive run reaches it.
PROOF_BAD_DIR := $(PROOF_DIR)/bad
PROOF_BAD_EDIT := s/(localparam int Y_WIDTH [^=]*= '\{)20,/\119,/

cordic-proof-bad: $(REFERENCE_CORDIC) rtl/cordic_vec.sv $(PROOF_SOURCES)
	mkdir -p $(PROOF_DIR)
	sed -E "$(PROOF_BAD_EDIT)" rtl/cordic_vec.sv > $(PROOF_DIR)/cordic_vec_bad.sv
	! cmp -s rtl/cordic_vec.sv $(PROOF_DIR)/cordic_vec_bad.sv
	$(call proof_build,$(PROOF_BAD_DIR),$(PROOF_DIR)/cordic_vec_bad.sv)
	$(call proof_run,$(PROOF_BAD_DIR),$(PROOF_DIR)/cordic_vec_bad.sv); test $$status -eq 1 \
	    && grep -qx 'CORDIC PROOF FAIL' $(PROOF_BAD_DIR)/proof.log && grep -q '^  mismatch at edge' $(PROOF_BAD_DIR)/proof.log
	@echo "the proof refused the over-trimmed copy"
