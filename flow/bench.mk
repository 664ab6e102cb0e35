# ===========================================================================
# bench.mk : tile testbench on the RTL
# ===========================================================================

.PHONY: bench

# The sign-off command builds and runs the bench as designs/tile.json states.
bench:
	signoff run signoff/tile.toml --only design,bench

# ============================================================ drain timing
DRAIN_BUILD := build/drain_bench

.PHONY: drain-bench drain-bench-bad

drain-bench:
	scripts/drain_bench/run.sh $(DRAIN_BUILD)/good

# A scratch copy of the RTL starts its drains without the 8-slot wait and
# must fail
drain-bench-bad:
	rm -rf $(DRAIN_BUILD)/bad_src
	mkdir -p $(DRAIN_BUILD)/bad_src
	cp -r rtl $(DRAIN_BUILD)/bad_src/
	patch -p1 -d $(DRAIN_BUILD)/bad_src < scripts/drain_bench/drain_wait.patch
	@if scripts/drain_bench/run.sh $(DRAIN_BUILD)/bad $(DRAIN_BUILD)/bad_src \
	        > $(DRAIN_BUILD)/bad.log 2>&1; then \
	    echo "drain-bench-bad: the bench passed a window that drains without waiting"; exit 1; \
	fi
	@grep -q "drain-bench: FAIL: .* runs pass" $(DRAIN_BUILD)/bad.log || { cat $(DRAIN_BUILD)/bad.log; \
	    echo "drain-bench-bad: the bench did not get to its runs"; exit 1; }
	@grep "BENCH FAIL at" $(DRAIN_BUILD)/bad.log | head -n 3
	@grep -q "expected 432" $(DRAIN_BUILD)/bad.log || { cat $(DRAIN_BUILD)/bad.log; \
	    echo "drain-bench-bad: the bench failed, but not on the drain wait"; exit 1; }
	@echo "drain-bench-bad: the bench failed as expected"
