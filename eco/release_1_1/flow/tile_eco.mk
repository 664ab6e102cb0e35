# ----------------------------------------------------------------------------
# tile_eco.mk            Release 1.1 functional ECO on the routed tile
# ----------------------------------------------------------------------------

# Release 1.0's sources, constraints and flow stay as they are. The ECO's
# RTL, bench and model changes are patches in eco/tile_eco, applied to a
# copy of the sources under the ECO's build folder.
TILE_ECO_BUILD   ?= build/tile_eco
TILE_ECO_SRC      = $(TILE_ECO_BUILD)/src
TILE_ECO_PATCHES  = $(sort $(wildcard eco/tile_eco/*.patch))
TILE_ECO_CORES   ?= 8

TILE_ECO_WORK     = $(abspath $(TILE_ECO_BUILD))/orfs
TILE_ECO_RESULTS  = $(TILE_ECO_WORK)/results/asap7/tile/base
TILE_ECO_RTL      = $(filter-out %/ldpc_engine.sv,$(sort $(wildcard $(TILE_ECO_SRC)/rtl/*.sv)))

.PHONY: tile-eco-source tile-eco-synth tile-eco-synth-run

# ============================================================ source copy
# The copy is made afresh whenever a patch or a patched file changes, and
# a patch that does not apply cleanly stops the build.
TILE_ECO_SOURCE_INPUTS = flow/tile_eco.mk $(TILE_ECO_PATCHES) \
                         $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/* model/*.py tests/cases/*))

tile-eco-source:
	@flow/scripts/stage.sh $(TILE_ECO_BUILD)/source $(TILE_ECO_SOURCE_INPUTS) -- \
	    $(MAKE) --no-print-directory tile-eco-source-run

.PHONY: tile-eco-source-run
tile-eco-source-run:
	rm -rf $(TILE_ECO_SRC)
	mkdir -p $(TILE_ECO_SRC)
	cp -r rtl tb model tests $(TILE_ECO_SRC)/
	for patch in $(TILE_ECO_PATCHES); do \
	    patch -p1 --forward --no-backup-if-mismatch -d $(TILE_ECO_SRC) < $$patch || exit 1; \
	done
	find $(TILE_ECO_SRC) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	cd $(TILE_ECO_SRC) && find . -type f | sort | xargs sha256sum > $(abspath $(TILE_ECO_BUILD))/source.content

# ============================================================ synthesis
# The patched RTL goes through the tile's own synthesis settings, with the
# engine views of release 1.0. Its netlist is what the ECO's equivalence
# check compares the patched layout with.
TILE_ECO_SYNTH_INPUTS = flow/tile_eco.mk flow/tile.mk flow/tile/config.mk constraints/tile_func.sdc \
                        $(TILE_ECO_RTL) build/tile/views.content

TILE_ECO_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
                WORK_HOME=$(TILE_ECO_WORK) \
                TILE_RTL="$(abspath $(TILE_ECO_RTL))" \
                TILE_VIEWS=$(abspath build/tile/views) \
                NUM_CORES=$(TILE_ECO_CORES) \
                DONT_USE_CELLS="$(TILE_DONT_USE)"

tile-eco-synth: tile-eco-source
	@flow/scripts/stage.sh $(TILE_ECO_BUILD)/synth $(TILE_ECO_SYNTH_INPUTS) -- \
	    $(MAKE) --no-print-directory tile-eco-synth-run

tile-eco-synth-run:
	$(TILE_ECO_ORFS) clean_synth
	$(TILE_ECO_ORFS) synth
	cp $(TILE_ECO_RESULTS)/1_2_yosys.v $(TILE_ECO_BUILD)/synth.v
	cp $(TILE_ECO_RESULTS)/1_synth.odb $(TILE_ECO_BUILD)/synth.odb

# ============================================================ patch
# The new registers of the patched netlist, with the gates of their input
# cones, are listed for the ECO stage with every boundary signal named by
# the released register or port that drives it.
TILE_ECO_PATCH = $(TILE_ECO_BUILD)/patch.json

.PHONY: tile-eco-patch tile-eco-route tile-eco-final tile-eco-route-run tile-eco-final-run

tile-eco-patch: tile-eco-synth
	@flow/scripts/stage.sh $(TILE_ECO_BUILD)/patch flow/tile_eco/cones.py \
	    $(TILE_ECO_BUILD)/synth.sha256 build/tile/synth.sha256 -- \
	    $(MAKE) --no-print-directory tile-eco-patch-run

.PHONY: tile-eco-patch-run
tile-eco-patch-run:
	openroad -python -no_splash -exit flow/tile_eco/cones.py \
	    $(TILE_ECO_BUILD)/synth.odb build/tile/synth.odb $(TILE_ECO_PATCH)
	sha256sum $(TILE_ECO_PATCH) > $(TILE_ECO_BUILD)/patch.content

# ============================================================ ECO on the routed tile
# Starts from release 1.0's routed database, which stays as it is.
TILE_ECO_ROUTE_INPUTS = flow/tile_eco.mk flow/tile/config.mk flow/tile/late.mk constraints/tile_func.sdc \
                        build/tile/routed.sha256 $(TILE_ECO_BUILD)/patch.sha256 \
                        flow/tile_eco/eco.tcl flow/tile_eco/route.tcl flow/scripts/eco_extract.tcl

# Setup repair on the new logic keeps the tile flow's 5 ps in hand.
TILE_ECO_STAGE = $(TILE_ECO_ORFS) ENGINE_GDS=$(abspath build/engine/final.gds) \
                 TILE_ECO_SDC=$(CURDIR)/constraints/tile_func.sdc \
                 TILE_ECO_PATCH=$(abspath $(TILE_ECO_PATCH)) \
                 TILE_ECO_SHARED=$(CURDIR)/flow/scripts \
                 TILE_ECO_SETUP_MARGIN=5

tile-eco-route: tile-eco-patch
	@test -f build/tile/routed.odb || { echo "tile-eco-route: no routed tile of release 1.0"; exit 1; }
	@flow/scripts/stage.sh $(TILE_ECO_BUILD)/routed $(TILE_ECO_ROUTE_INPUTS) -- \
	    $(MAKE) --no-print-directory tile-eco-route-run

tile-eco-route-run:
	mkdir -p $(TILE_ECO_RESULTS) $(TILE_ECO_WORK)/logs/asap7/tile/base $(TILE_ECO_WORK)/reports/asap7/tile/base
	cp build/tile/routed.odb $(TILE_ECO_RESULTS)/5_route.odb
	cp build/tile/routed.sdc $(TILE_ECO_RESULTS)/5_route.sdc
	$(TILE_ECO_STAGE) run RUN_SCRIPT=$(CURDIR)/flow/tile_eco/eco.tcl RUN_LOG_NAME_STEM=5_eco
	cp $(TILE_ECO_RESULTS)/5_eco.odb $(TILE_ECO_BUILD)/routed.odb
	cp $(TILE_ECO_RESULTS)/5_eco.sdc $(TILE_ECO_BUILD)/routed.sdc

# ============================================================ finish
TILE_ECO_FINAL_INPUTS = flow/tile_eco.mk flow/tile/config.mk flow/tile/late.mk $(TILE_ECO_BUILD)/routed.sha256 flow/tile_eco/swap.tcl \
                        build/engine/final.gds flow/tile/final_pre.tcl flow/tile/final_report.tcl flow/tile/clock_procs.tcl

tile-eco-final: tile-eco-route
	@flow/scripts/stage.sh $(TILE_ECO_BUILD)/final $(TILE_ECO_FINAL_INPUTS) -- \
	    $(MAKE) --no-print-directory tile-eco-final-run

tile-eco-final-run:
	SWAP_IN=$(TILE_ECO_BUILD)/routed.odb SWAP_OUT=$(TILE_ECO_RESULTS)/5_route.odb \
	    openroad -no_init -no_splash -exit -threads 1 flow/tile_eco/swap.tcl
	cp $(TILE_ECO_BUILD)/routed.sdc $(TILE_ECO_RESULTS)/5_route.sdc
	$(TILE_ECO_STAGE) clean_finish
	$(TILE_ECO_STAGE) do-finish
	$(TILE_ECO_STAGE) do-gds
	cp $(TILE_ECO_RESULTS)/6_final.odb $(TILE_ECO_BUILD)/final.odb
	cp $(TILE_ECO_RESULTS)/6_final.gds $(TILE_ECO_BUILD)/final.gds
	cp $(TILE_ECO_RESULTS)/6_final.v   $(TILE_ECO_BUILD)/final.v
	cp $(TILE_ECO_RESULTS)/6_final.sdc $(TILE_ECO_BUILD)/final.sdc
