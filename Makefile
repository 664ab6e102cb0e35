# ===========================================================================
# Makefile : build, check and sign-off entry points
# ===========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR ?= /tmp

.PHONY: all help
all: help

help:
	@echo "make ci           checks run on every landing"
	@echo "make vectors      regenerate tests/cases from the reference model"
	@echo "make bench        run the tile testbench on the RTL"
	@echo "make drain-bench  run the drain timing bench on the RTL"
	@echo "make signoff      rebuild every level to GDS and run the sign-off"

include $(sort $(wildcard flow/*.mk))
