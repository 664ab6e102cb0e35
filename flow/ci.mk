# ===========================================================================
# ci.mk : checks run on every landing
# ===========================================================================

CI_LOGS := build/ci

.PHONY: ci vectors-check tile-early

# committed vectors must equal a fresh run of their generator
vectors-check:
	rm -rf $(CI_LOGS)/cases
	mkdir -p $(CI_LOGS)/cases
	python3 model/gen_vectors.py $(CI_LOGS)/cases > $(CI_LOGS)/vectors.out
	diff -r tests/cases $(CI_LOGS)/cases

# The tile is not placed in CI, so its constraints are judged on the
# synthesized netlist.
tile-early:
	signoff run signoff/tile.toml --early build/tile/synth.v

# Three lanes run side by side, each a list of steps that run in order: the
# function checks of the engine and of the tile, and the layout and own
# checks.
# Coverage joins the function checks from the RTL freeze on.
CI_FUNCTION = lock,design,bench,coverage,mutants

ci:
	mkdir -p $(CI_LOGS)
	status=0; \
	scripts/run_checks.sh $(CI_LOGS)/engine \
	    engine-function 'signoff run signoff/engine.toml --only $(CI_FUNCTION) -j 4 --out build/signoff/ci_engine' \
	    > $(CI_LOGS)/engine.out 2>&1 & engine=$$!; \
	scripts/run_checks.sh $(CI_LOGS)/tile \
	    tile-function 'signoff run signoff/tile.toml --only $(CI_FUNCTION) -j 5 --out build/signoff/ci_tile' \
	    > $(CI_LOGS)/tile.out 2>&1 & tile=$$!; \
	scripts/run_checks.sh $(CI_LOGS)/layout \
	    model-selftest    'make --no-print-directory model-selftest' \
	    vectors-current   'make --no-print-directory vectors-check' \
	    counter-proof     'make --no-print-directory counter-proof' \
	    counter-proof-bad 'make --no-print-directory counter-proof-bad' \
	    engine-place      'make --no-print-directory engine-place' \
	    engine-check-bad  'make --no-print-directory engine-check-bad' \
	    engine-early      'make --no-print-directory engine-early' \
	    scan-flush        'make --no-print-directory scan-flush' \
	    scan-flush-bad    'make --no-print-directory scan-flush-bad' \
	    reset-sim         'make --no-print-directory reset-sim' \
	    reset-sim-bad     'make --no-print-directory reset-sim-bad' \
	    drain-bench       'make --no-print-directory drain-bench' \
	    drain-bench-bad   'make --no-print-directory drain-bench-bad' \
	    tile-synth        'make --no-print-directory tile-synth ENGINE_DB=build/engine/placed.odb' \
	    tile-early        'make --no-print-directory tile-early' \
	    > $(CI_LOGS)/layout.out 2>&1 & layout=$$!; \
	wait $$engine || status=1; \
	wait $$tile || status=1; \
	wait $$layout || status=1; \
	cat $(CI_LOGS)/engine.out $(CI_LOGS)/tile.out $(CI_LOGS)/layout.out; \
	exit $$status
