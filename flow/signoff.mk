# ===========================================================================
# signoff.mk : full rebuild of both levels and their sign-off
# ===========================================================================

SIGNOFF_LOGS  := build/signoff_logs
SIGNOFF_CORES ?= 8

.PHONY: signoff engine-signoff tile-signoff

# Only SIGNOFF PASS counts. An open run still leaves its reports behind for
# the level above and for flat timing.
engine-signoff:
	mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/engine.toml -j $(SIGNOFF_CORES) | tee $(SIGNOFF_LOGS)/engine.out
	grep -q "^SIGNOFF PASS" $(SIGNOFF_LOGS)/engine.out

tile-signoff:
	mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/tile.toml -j $(SIGNOFF_CORES) | tee $(SIGNOFF_LOGS)/tile.out
	grep -q "^SIGNOFF PASS" $(SIGNOFF_LOGS)/tile.out

# Every step runs, in order, even after a failure, so one pass shows every
# open item. The engine must be signed off before the tile reads its run.
signoff:
	scripts/run_checks.sh $(SIGNOFF_LOGS) \
	    engine-build     'make --no-print-directory engine-final' \
	    engine-signoff   'make --no-print-directory engine-signoff' \
	    tile-build       'make --no-print-directory tile-final' \
	    tile-current     'make --no-print-directory tile-current' \
	    tile-current-bad 'make --no-print-directory tile-current-bad' \
	    tile-signoff     'make --no-print-directory tile-signoff' \
	    flat-timing      'make --no-print-directory flat-timing' \
	    final-checks     'make --no-print-directory final-checks' \
	    clock-slew-bad   'make --no-print-directory clock-slew-bad' \
	    final-checks-bad 'make --no-print-directory final-checks-bad' \
	    flat-timing-bad  'make --no-print-directory flat-timing-bad' \
	    scan-flush       'make --no-print-directory scan-flush SCAN_ENGINE_DB=build/engine/final.odb' \
	    scan-flush-tile  'make --no-print-directory scan-flush-tile SCAN_ENGINE_DB=build/engine/final.odb SCAN_TILE_DB=build/tile/final.odb' \
	    reset-sim        'make --no-print-directory reset-sim'
