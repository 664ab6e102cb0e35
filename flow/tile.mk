# ----------------------------------------------------------------------------
# tile.mk                Decoder tile flow targets
# ----------------------------------------------------------------------------

TILE_BUILD   ?= build/tile
TILE_SCRATCH ?= build/flow_tile_scratch
# The engine's Liberty view stands in for its top module. With the RTL
# read as well, slang hands its localparams to the black box as parameters,
# which the Liberty cell lacks.
TILE_RTL     ?= $(filter-out rtl/ldpc_engine.sv,$(sort $(wildcard rtl/*.sv)))
TILE_CORES   ?= 8

TILE_WORK    = $(abspath $(TILE_BUILD))/orfs
TILE_RESULTS = $(TILE_WORK)/results/asap7/tile/base
TILE_VIEWS   = $(abspath $(TILE_BUILD))/views

# The platform assigns DONT_USE_CELLS outright, so only the command line can
# change it. DFFHQx4 has no scan twin, and ICGx1 stays usable because the RTL
# instantiates it.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4_* \
                ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

TILE_ORFS_BASE = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
                 WORK_HOME=$(TILE_WORK) \
                 TILE_RTL="$(abspath $(TILE_RTL))" \
                 TILE_VIEWS=$(TILE_VIEWS) \
                 NUM_CORES=$(TILE_CORES) \
                 ENGINE_GDS=$(abspath $(ENGINE_GDS))
TILE_ORFS      = $(TILE_ORFS_BASE) DONT_USE_CELLS="$(TILE_DONT_USE)"

# From the clock tree on, hold repair may use the HB delay cells, as in the
# engine. Each stands in for two to four BUFx2 on the tile's hold paths.
TILE_LATE_DONT_USE = *x1p*_ASAP7* SDFL* DFFHQx4_* \
                     ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
                     A2O1A1*xp* AOI*xp* HAxp* INVxp* MAJIxp* NAND*xp* NOR*xp* \
                     O2A1O1*xp* OAI*xp* XNOR2xp* XOR2xp*
TILE_ORFS_LATE     = $(TILE_ORFS_BASE) DONT_USE_CELLS="$(TILE_LATE_DONT_USE)"

# ============================================================ engine views
# The routed engine by default. The engine's own ORFS settings give the
# Liberty files of each corner.
ENGINE_DB  ?= build/engine/final.odb
ENGINE_SDC  = constraints/engine_func.sdc

VIEWS_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(CURDIR)/flow/engine/config.mk \
             WORK_HOME=$(abspath $(TILE_SCRATCH))/views \
             NUM_CORES=$(TILE_CORES) \
             run RUN_SCRIPT=$(CURDIR)/flow/tile/views.tcl \
             ENGINE_DB=$(abspath $(ENGINE_DB)) \
             ENGINE_SDC=$(CURDIR)/$(ENGINE_SDC) \
             VIEW_DIR=$(TILE_VIEWS)

# The engine layout merged into the tile's GDS sits beside its database.
ENGINE_GDS ?= $(ENGINE_DB:.odb=.gds)

# ============================================================ stage inputs
TILE_COMMON_INPUTS    = flow/tile.mk flow/tile/config.mk constraints/tile_func.sdc
# The engine's ORFS settings only lend the corner Liberty lists to the
# views, so their edits alone do not rebuild the tile.
# A placed engine, as in CI, has no GDS yet. The merge itself insists on it.
TILE_VIEWS_INPUTS     = flow/tile.mk flow/tile/views.tcl scripts/views/outline_obstructions.tcl scripts/views/input_limit.tcl $(ENGINE_SDC) $(ENGINE_DB) $(wildcard $(ENGINE_GDS))
TILE_SYNTH_INPUTS     = $(TILE_COMMON_INPUTS) $(TILE_BUILD)/views.sha256 $(TILE_BUILD)/views.content $(TILE_RTL)
TILE_FLOORPLAN_INPUTS = $(TILE_COMMON_INPUTS) $(TILE_BUILD)/synth.sha256 \
                        flow/tile/outline.tcl flow/tile/pins.tcl flow/tile/macros.tcl flow/tile/pdn.tcl \
                        flow/scripts/scan_swap.tcl flow/scripts/supply_check.tcl
TILE_PLACE_INPUTS     = $(TILE_COMMON_INPUTS) $(TILE_BUILD)/floorplan.sha256 \
                        flow/tile/preplace.tcl flow/tile/release.tcl flow/scripts/scan_stitch.tcl
TILE_LATE_INPUTS      = $(TILE_COMMON_INPUTS) flow/tile/late.mk flow/scripts/hold_tally.tcl
TILE_CTS_INPUTS       = $(TILE_LATE_INPUTS) $(TILE_BUILD)/placed.sha256 flow/scripts/scan_restitch.tcl flow/scripts/clock_slew_repair.tcl \
                        flow/tile/cts_pre.tcl flow/tile/cts_post.tcl flow/tile/clock_procs.tcl
TILE_ROUTE_INPUTS     = $(TILE_LATE_INPUTS) $(TILE_BUILD)/cts.sha256 flow/tile/route_pre.tcl
TILE_FINAL_INPUTS     = $(TILE_LATE_INPUTS) $(TILE_BUILD)/routed.sha256 $(ENGINE_GDS) \
                        flow/tile/final_pre.tcl flow/tile/final_report.tcl flow/tile/clock_procs.tcl

.PHONY: tile-views tile-synth tile-floorplan tile-place tile-report tile-image tile-routed-image tile-check tile-check-bad
.PHONY: tile-views-run tile-synth-run tile-floorplan-run tile-place-run
.PHONY: tile-cts tile-route tile-final tile-cts-run tile-route-run tile-final-run

# ============================================================ stages
tile-views:
	@test -f "$(ENGINE_DB)" || { echo "tile-views: no engine database $(ENGINE_DB)"; exit 1; }
	@flow/scripts/stage.sh $(TILE_BUILD)/views $(TILE_VIEWS_INPUTS) -- \
	    $(MAKE) --no-print-directory -f flow/tile.mk tile-views-run

tile-synth: tile-views
	@flow/scripts/stage.sh $(TILE_BUILD)/synth $(TILE_SYNTH_INPUTS) -- \
	    $(MAKE) --no-print-directory -f flow/tile.mk tile-synth-run

tile-floorplan: tile-synth
	@flow/scripts/stage.sh $(TILE_BUILD)/floorplan $(TILE_FLOORPLAN_INPUTS) -- \
	    $(MAKE) --no-print-directory -f flow/tile.mk tile-floorplan-run

tile-place: tile-floorplan
	@flow/scripts/stage.sh $(TILE_BUILD)/placed $(TILE_PLACE_INPUTS) -- \
	    $(MAKE) --no-print-directory -f flow/tile.mk tile-place-run
	@$(MAKE) --no-print-directory -f flow/tile.mk tile-report tile-check

tile-views-run:
	rm -rf $(TILE_VIEWS)
	$(VIEWS_ORFS) VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow
	$(VIEWS_ORFS) VIEW_CORNER=fast RUN_LOG_NAME_STEM=views_fast
	$(VIEWS_ORFS) VIEW_CORNER=typical RUN_LOG_NAME_STEM=views_typical
	cd $(TILE_VIEWS) && sha256sum $$(ls | sort) > $(abspath $(TILE_BUILD))/views.content

tile-synth-run:
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth
	cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_BUILD)/synth.v
	cp $(TILE_RESULTS)/1_synth.odb $(TILE_BUILD)/synth.odb
	cp $(TILE_RESULTS)/1_synth.sdc $(TILE_BUILD)/synth.sdc

tile-floorplan-run:
	$(TILE_ORFS) clean_floorplan
	$(TILE_ORFS) do-floorplan
	cp $(TILE_RESULTS)/2_floorplan.odb $(TILE_BUILD)/floorplan.odb
	cp $(TILE_RESULTS)/2_floorplan.sdc $(TILE_BUILD)/floorplan.sdc

tile-place-run:
	$(TILE_ORFS) clean_place
	$(TILE_ORFS) do-place
	cp $(TILE_RESULTS)/3_place.odb $(TILE_BUILD)/placed.odb
	cp $(TILE_RESULTS)/3_place.sdc $(TILE_BUILD)/placed.sdc

tile-cts: tile-place
	@flow/scripts/stage.sh $(TILE_BUILD)/cts $(TILE_CTS_INPUTS) -- \
	    $(MAKE) --no-print-directory -f flow/tile.mk tile-cts-run

tile-route: tile-cts
	@flow/scripts/stage.sh $(TILE_BUILD)/routed $(TILE_ROUTE_INPUTS) -- \
	    $(MAKE) --no-print-directory -f flow/tile.mk tile-route-run

tile-final: tile-route
	@flow/scripts/stage.sh $(TILE_BUILD)/final $(TILE_FINAL_INPUTS) -- \
	    $(MAKE) --no-print-directory -f flow/tile.mk tile-final-run

# Each late stage starts from the saved database of the stage before, not
# from whatever the ORFS work folder holds.
tile-cts-run:
	cp $(TILE_BUILD)/placed.odb $(TILE_RESULTS)/3_place.odb
	cp $(TILE_BUILD)/placed.sdc $(TILE_RESULTS)/3_place.sdc
	$(TILE_ORFS_LATE) clean_cts
	$(TILE_ORFS_LATE) do-cts
	cp $(TILE_RESULTS)/4_cts.odb $(TILE_BUILD)/cts.odb
	cp $(TILE_RESULTS)/4_cts.sdc $(TILE_BUILD)/cts.sdc

tile-route-run:
	cp $(TILE_BUILD)/cts.odb $(TILE_RESULTS)/4_cts.odb
	cp $(TILE_BUILD)/cts.sdc $(TILE_RESULTS)/4_cts.sdc
	$(TILE_ORFS_LATE) clean_route
	$(TILE_ORFS_LATE) do-5_1_grt
	$(TILE_ORFS_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TILE_RESULTS)/5_route.odb $(TILE_BUILD)/routed.odb
	cp $(TILE_RESULTS)/5_route.sdc $(TILE_BUILD)/routed.sdc

tile-final-run:
	cp $(TILE_BUILD)/routed.odb $(TILE_RESULTS)/5_route.odb
	cp $(TILE_BUILD)/routed.sdc $(TILE_RESULTS)/5_route.sdc
	$(TILE_ORFS_LATE) clean_finish
	$(TILE_ORFS_LATE) do-finish
	$(TILE_ORFS_LATE) do-gds
	cp $(TILE_RESULTS)/6_final.odb $(TILE_BUILD)/final.odb
	cp $(TILE_RESULTS)/6_final.gds $(TILE_BUILD)/final.gds
	cp $(TILE_RESULTS)/6_final.v   $(TILE_BUILD)/final.v
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_BUILD)/final.sdc

# ============================================================ engine currency
# Every tile stage is keyed on the content of the engine's database and GDS,
# and the views written from them. With the tile built, its stages must
# read as current, and a changed engine GDS must start them again.
TILE_STALE_GDS = $(abspath $(TILE_SCRATCH))/changed_engine.gds

.PHONY: tile-current tile-current-bad
tile-current:
	@$(MAKE) --no-print-directory -f flow/tile.mk tile-final STAGE_QUERY=1 > $(TILE_SCRATCH)/current.log 2>&1 || \
	    { cat $(TILE_SCRATCH)/current.log; exit 1; }
	@cat $(TILE_SCRATCH)/current.log
	@if grep -q "would rerun" $(TILE_SCRATCH)/current.log; then \
	    echo "tile-current: the tile is not built from the current engine or settings"; exit 1; \
	fi
	@grep -q "^final: inputs unchanged" $(TILE_SCRATCH)/current.log
	@echo "tile-current: every tile stage is current"

tile-current-bad:
	mkdir -p $(TILE_SCRATCH)
	cp $(ENGINE_GDS) $(TILE_STALE_GDS)
	printf '\0' >> $(TILE_STALE_GDS)
	@$(MAKE) --no-print-directory -f flow/tile.mk tile-final STAGE_QUERY=1 ENGINE_GDS=$(TILE_STALE_GDS) \
	    > $(TILE_SCRATCH)/current_bad.log 2>&1 || { cat $(TILE_SCRATCH)/current_bad.log; exit 1; }
	@cat $(TILE_SCRATCH)/current_bad.log
	@grep -q "^views: inputs changed, would rerun" $(TILE_SCRATCH)/current_bad.log
	@grep -q "^final: inputs changed, would rerun" $(TILE_SCRATCH)/current_bad.log
	@echo "tile-current-bad: a changed engine GDS reruns the views and the merge"

# ============================================================ reports and checks
# Timing at the slow corner alone, with the engine's slow view.
tile-report:
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/report.tcl RUN_LOG_NAME_STEM=report_placed \
	    REPORT_DB=$(abspath $(TILE_BUILD))/placed.odb \
	    REPORT_SDC=$(CURDIR)/constraints/tile_func.sdc \
	    REPORT_DIR=$(abspath $(TILE_BUILD))/reports

tile-image:
	IMAGE_DB=$(abspath $(TILE_BUILD))/placed.odb IMAGE_PNG=$(abspath $(TILE_BUILD))/placed.png \
	    openroad -no_init -exit flow/tile/image.tcl

tile-routed-image:
	IMAGE_DB=$(abspath $(TILE_BUILD))/final.odb IMAGE_PNG=$(CURDIR)/runs/tile_routed.png \
	    IMAGE_SIZE=400 IMAGE_WIRES=1 openroad -no_init -exit flow/tile/image.tcl

tile-check:
	timeout 600 openroad -python -exit scripts/check_tile_floorplan.py $(TILE_BUILD)/placed.odb

# The floorplan check must reject a database that breaks the plan. The
# spoiled copy turns u_engine2 to R0 and moves tx_out[5] off its bit's x.
tile-check-bad:
	mkdir -p $(TILE_SCRATCH)
	SPOIL_IN=$(abspath $(TILE_BUILD))/placed.odb SPOIL_OUT=$(abspath $(TILE_SCRATCH))/spoiled.odb \
	    openroad -no_init -exit flow/tile/spoil.tcl > $(TILE_SCRATCH)/spoil.log 2>&1
	@if timeout 600 openroad -python -exit scripts/check_tile_floorplan.py $(TILE_SCRATCH)/spoiled.odb \
	        > $(TILE_SCRATCH)/check_bad.log 2>&1; then \
	    echo "tile-check-bad: check_tile_floorplan passed a spoiled database"; exit 1; \
	fi
	@grep -q "^FAIL  engine u_engine2 orientation" $(TILE_SCRATCH)/check_bad.log
	@grep -q "^FAIL  tx_in/tx_out bit alignment" $(TILE_SCRATCH)/check_bad.log
	@grep "^FAIL" $(TILE_SCRATCH)/check_bad.log
	@echo "tile-check-bad: check_tile_floorplan failed as expected"
