# ----------------------------------------------------------------------------
# tile_eco_checks.mk     Sign-off and own checks of the release 1.1 ECO
# ----------------------------------------------------------------------------

# Kept apart from tile_eco.mk, whose content keys the ECO's stages.

# The patched copy's vectors must equal a fresh run of its patched model.
.PHONY: tile-eco-vectors-check
tile-eco-vectors-check: tile-eco-source
	rm -rf $(TILE_ECO_BUILD)/vectors
	mkdir -p $(TILE_ECO_BUILD)/vectors
	python3 $(TILE_ECO_SRC)/model/gen_vectors.py $(TILE_ECO_BUILD)/vectors > $(TILE_ECO_BUILD)/vectors.out
	diff -r $(TILE_ECO_SRC)/tests/cases $(TILE_ECO_BUILD)/vectors

# ============================================================ views and sign-off
# The 1.1 tile's hand-off views come from the ECO's final database, timed
# with engine views of the same engine run as release 1.0.
TILE_ECO_VIEWS = VIEWS_BUILD=build/views_eco VIEWS_TILE_DB=build/tile_eco/final.odb \
                 VIEWS_TILE_RUN=$(TILE_ECO_RUN) VIEWS_TILE_SIGNOFF=build/signoff/tile_eco
TILE_ECO_RUN  ?= T10

.PHONY: tile-eco-views tile-eco-views-check tile-eco-signoff tile-eco-checks
.PHONY: tile-eco-flat-timing tile-eco-final-checks tile-eco-scan-flush tile-eco-reset-sim tile-eco-bus-plan

tile-eco-views:
	$(MAKE) --no-print-directory views $(TILE_ECO_VIEWS)

tile-eco-views-check:
	$(MAKE) --no-print-directory views-check views-engines $(TILE_ECO_VIEWS)

tile-eco-signoff:
	mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/tile_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) | tee $(SIGNOFF_LOGS)/tile_eco.out
	grep -q "^SIGNOFF PASS" $(SIGNOFF_LOGS)/tile_eco.out

# ============================================================ own checks
# The project's own checks of release 1.0, run on the ECO layout with the
# sign-off's netlist and parasitics of the ECO run.
tile-eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=build/flat_eco \
	    FLAT_TILE_NETLIST=build/signoff/tile_eco/layout/final.v \
	    FLAT_TILE_PARASITICS=build/signoff/tile_eco/parasitics

tile-eco-final-checks:
	$(MAKE) --no-print-directory final-checks FLAT_BUILD=build/flat_eco \
	    FINAL_TILE_DB=build/tile_eco/final.odb FINAL_TILE_PARASITICS=build/signoff/tile_eco/parasitics

tile-eco-scan-flush:
	$(MAKE) --no-print-directory scan-flush-tile SCAN_BUILD=build/scan_eco \
	    SCAN_ENGINE_DB=build/engine/final.odb SCAN_TILE_DB=build/tile_eco/final.odb

tile-eco-reset-sim: tile-eco-source
	scripts/reset_sim/run.sh build/checks/reset_eco $(TILE_ECO_SRC)

tile-eco-bus-plan:
	$(MAKE) --no-print-directory bus-plan BUSPLAN_THREADS=4 BUSPLAN_TILE_RUN=$(TILE_ECO_RUN) \
	    BUSPLAN_TILE_DB=build/tile_eco/final.odb \
	    BUSPLAN_TILE_NETLIST=build/signoff/tile_eco/layout/final.v \
	    BUSPLAN_TILE_PARASITICS=build/signoff/tile_eco/parasitics \
	    BUSPLAN_FLAT_TIMING=build/flat_eco/timing
