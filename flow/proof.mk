# ===========================================================================
# proof.mk : formal proof of the FAILED_FRAMES counter
# ===========================================================================

PROOF_BUILD := build/proof

.PHONY: counter-proof counter-proof-bad

counter-proof:
	scripts/counter_proof/run.sh $(PROOF_BUILD)/good

# Bit 20 of the counter stuck at zero, which the bench never reaches
counter-proof-bad:
	rm -rf $(PROOF_BUILD)/bad_src
	mkdir -p $(PROOF_BUILD)/bad_src
	cp -r rtl $(PROOF_BUILD)/bad_src/
	patch -p1 -d $(PROOF_BUILD)/bad_src < scripts/counter_proof/stuck_bit.patch
	@if scripts/counter_proof/run.sh $(PROOF_BUILD)/bad $(PROOF_BUILD)/bad_src \
	        > $(PROOF_BUILD)/bad.log 2>&1; then \
	    echo "counter-proof-bad: the proof passed a counter with a stuck bit"; exit 1; \
	fi
	@grep -q "prove FAIL" $(PROOF_BUILD)/bad.log || { cat $(PROOF_BUILD)/bad.log; \
	    echo "counter-proof-bad: the proof did not end on a failed property"; exit 1; }
	@grep "failed assertion" $(PROOF_BUILD)/bad.log | head -n 2
	@echo "counter-proof-bad: the proof failed as expected"
