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

ci:
	scripts/run_checks.sh $(CI_LOGS) \
	    model-selftest        'make --no-print-directory model-selftest' \
	    vectors-current       'make --no-print-directory vectors-check' \
	    engine-function       'signoff run signoff/engine.toml --only lock,design,bench,mutants' \
	    tile-function         'signoff run signoff/tile.toml --only lock,design,bench,mutants' \
	    engine-place          'make --no-print-directory engine-place' \
	    engine-check-bad      'make --no-print-directory engine-check-bad' \
	    engine-early          'make --no-print-directory engine-early' \
	    scan-flush            'make --no-print-directory scan-flush' \
	    scan-flush-bad        'make --no-print-directory scan-flush-bad' \
	    reset-sim             'make --no-print-directory reset-sim' \
	    reset-sim-bad         'make --no-print-directory reset-sim-bad' \
	    tile-synth            'make --no-print-directory tile-synth ENGINE_DB=build/engine/placed.odb' \
	    tile-early            'make --no-print-directory tile-early'
