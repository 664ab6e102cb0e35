# ===========================================================================
# signoff.mk : full rebuild of both levels and their sign-off
# ===========================================================================

SIGNOFF_LOGS  := build/signoff_logs
SIGNOFF_CORES ?= 8
# Beside the tile's flow, which takes eight threads
SIGNOFF_SIDE_CORES ?= 6
# --record on a release build. The release bars compare the figures with
# that record, so they run apart from it (make release).
SIGNOFF_FLAGS ?=
RELEASE_OUT   ?= build/signoff_release

.PHONY: signoff engine-signoff tile-signoff release

# Only SIGNOFF PASS counts. An open run still leaves its reports behind for
# the level above and for flat timing.
engine-signoff:
	mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/engine.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) | tee $(SIGNOFF_LOGS)/engine.out
	grep -q "^SIGNOFF PASS" $(SIGNOFF_LOGS)/engine.out

tile-signoff:
	mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) | tee $(SIGNOFF_LOGS)/tile.out
	grep -q "^SIGNOFF PASS" $(SIGNOFF_LOGS)/tile.out

# Every step runs even after a failure, so one pass shows every open item.
# The tile is built while the engine is signed off, and the tile's own run
# waits for the engine's, whose report it reads. Views come from the final
# databases, and their check compares them with both sign-off runs. The bus
# plan rewrites its tables in doc/ from the same layouts and parasitics as
# the flat timing run. The baseline tables (hold buffers, power by group,
# clock latency) are read from the final databases and the sign-off runs.
SIGNOFF_MAKE = make --no-print-directory

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	scripts/run_checks.sh $(SIGNOFF_LOGS)/steps \
	    engine-build     '$(SIGNOFF_MAKE) engine-final' || status=1; \
	scripts/run_checks.sh $(SIGNOFF_LOGS)/steps \
	    engine-views     '$(SIGNOFF_MAKE) -j 3 views-engine' \
	    engine-signoff   '$(SIGNOFF_MAKE) engine-signoff SIGNOFF_CORES=$(SIGNOFF_SIDE_CORES)' \
	    engine-baseline  '$(SIGNOFF_MAKE) baseline-engine' \
	    baseline-bad     '$(SIGNOFF_MAKE) baseline-bad' \
	    > $(SIGNOFF_LOGS)/engine_steps.out 2>&1 & engine=$$!; \
	scripts/run_checks.sh $(SIGNOFF_LOGS)/steps \
	    tile-build       '$(SIGNOFF_MAKE) tile-final' \
	    tile-current     '$(SIGNOFF_MAKE) tile-current' \
	    tile-current-bad '$(SIGNOFF_MAKE) tile-current-bad' \
	    || status=1; \
	wait $$engine || status=1; \
	cat $(SIGNOFF_LOGS)/engine_steps.out; \
	scripts/run_checks.sh $(SIGNOFF_LOGS)/steps \
	    tile-views       '$(SIGNOFF_MAKE) -j 3 views-tile' \
	    tile-signoff     '$(SIGNOFF_MAKE) tile-signoff SIGNOFF_CORES=12' \
	    || status=1; \
	scripts/run_checks.sh $(SIGNOFF_LOGS)/steps \
	    flat-timing      '$(SIGNOFF_MAKE) flat-timing' \
	    flat-timing-bad  '$(SIGNOFF_MAKE) flat-timing-bad' \
	    views-check      '$(SIGNOFF_MAKE) -j 4 views-check' \
	    views-engines    '$(SIGNOFF_MAKE) views-engines' \
	    bus-plan         '$(SIGNOFF_MAKE) bus-plan BUSPLAN_THREADS=4' \
	    > $(SIGNOFF_LOGS)/timing_steps.out 2>&1 & timing=$$!; \
	scripts/run_checks.sh $(SIGNOFF_LOGS)/steps \
	    final-checks     '$(SIGNOFF_MAKE) final-checks' \
	    clock-slew-bad   '$(SIGNOFF_MAKE) clock-slew-bad' \
	    final-checks-bad '$(SIGNOFF_MAKE) final-checks-bad' \
	    scan-flush       '$(SIGNOFF_MAKE) scan-flush SCAN_ENGINE_DB=build/engine/final.odb' \
	    scan-flush-tile  '$(SIGNOFF_MAKE) scan-flush-tile SCAN_ENGINE_DB=build/engine/final.odb SCAN_TILE_DB=build/tile/final.odb' \
	    reset-sim        '$(SIGNOFF_MAKE) reset-sim' \
	    counter-proof    '$(SIGNOFF_MAKE) counter-proof' \
	    tile-baseline    '$(SIGNOFF_MAKE) baseline-tile' \
	    || status=1; \
	wait $$timing || status=1; \
	cat $(SIGNOFF_LOGS)/timing_steps.out; \
	cat $(BASELINE_BUILD)/engine.txt $(BASELINE_BUILD)/tile.txt 2>/dev/null || true; \
	exit $$status

# ============================================================ release
# After make signoff SIGNOFF_FLAGS=--record on a clean checkout. The tile's
# run reads the engine's recorded run for its levels check.
release:
	mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	signoff run signoff/engine.toml -j $(SIGNOFF_SIDE_CORES) --release --out $(RELEASE_OUT)/engine \
	    > $(SIGNOFF_LOGS)/engine_release.out 2>&1 & engine=$$!; \
	signoff run signoff/tile.toml -j $(SIGNOFF_CORES) --release --out $(RELEASE_OUT)/tile \
	    > $(SIGNOFF_LOGS)/tile_release.out 2>&1 || status=1; \
	wait $$engine || status=1; \
	tail -n 1 $(SIGNOFF_LOGS)/engine_release.out $(SIGNOFF_LOGS)/tile_release.out; \
	grep -q "^SIGNOFF PASS" $(SIGNOFF_LOGS)/engine_release.out || status=1; \
	grep -q "^SIGNOFF PASS" $(SIGNOFF_LOGS)/tile_release.out || status=1; \
	exit $$status
