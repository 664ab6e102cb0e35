# ===========================================================================
# model.mk : reference model self-test and testbench vectors
# ===========================================================================

MODEL_BUILD := build/model
CASES_DIR   := tests/cases

.PHONY: vectors model-selftest

vectors:
	mkdir -p $(MODEL_BUILD) $(CASES_DIR)
	python3 model/gen_vectors.py $(CASES_DIR) > $(MODEL_BUILD)/vectors.log
	cat $(MODEL_BUILD)/vectors.log

model-selftest:
	python3 model/ldpc_model.py selftest
