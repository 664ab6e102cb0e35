# ===========================================================================
# bench.mk : tile testbench on the RTL
# ===========================================================================

.PHONY: bench

# The sign-off command builds and runs the bench as designs/tile.json states.
bench:
	signoff run signoff/tile.toml --only design,bench
