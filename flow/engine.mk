# ----------------------------------------------------------------------------
# engine.mk              Engine partition flow targets
# ----------------------------------------------------------------------------

ENGINE_BUILD ?= build/engine
ifndef ENGINE_RTL
ENGINE_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/engine.json"))["files"]))')
endif
ENGINE_CORES ?= 4

ENGINE_WORK    = $(abspath $(ENGINE_BUILD))/orfs
ENGINE_RESULTS = $(ENGINE_WORK)/results/asap7/engine/base

# The platform assigns DONT_USE_CELLS outright, so only the command line can
# change it. DFFHQx4 has no scan twin, and ICGx1 stays usable because the RTL
# instantiates it.
ENGINE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4_* \
                  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# Synthesis maps to LVT and RVT only. SLVT enters later through timing
# repair, where a path needs it, which keeps its share low.
ENGINE_SYNTH_DONT_USE = $(ENGINE_DONT_USE) *_ASAP7_75t_SL

ENGINE_ORFS_BASE = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(CURDIR)/flow/engine/config.mk \
                   WORK_HOME=$(ENGINE_WORK) \
                   ENGINE_RTL="$(abspath $(ENGINE_RTL))" \
                   NUM_CORES=$(ENGINE_CORES)
ENGINE_ORFS       = $(ENGINE_ORFS_BASE) DONT_USE_CELLS="$(ENGINE_DONT_USE)"
ENGINE_ORFS_SYNTH = $(ENGINE_ORFS_BASE) DONT_USE_CELLS="$(ENGINE_SYNTH_DONT_USE)"

# Clock tree, routing and the final stage run on more threads, one run at
# a time. Hold repair may use the HB delay cells there, which the platform's
# *xp* pattern bars, so one delay cell can stand in for several buffers.
ENGINE_LATE_CORES ?= 6
ENGINE_LATE_DONT_USE = *x1p*_ASAP7* SDFL* DFFHQx4_* \
                       ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
                       A2O1A1*xp* AOI*xp* HAxp* INVxp* MAJIxp* NAND*xp* NOR*xp* \
                       O2A1O1*xp* OAI*xp* XNOR2xp* XOR2xp*
ENGINE_ORFS_LATE   = $(ENGINE_ORFS_BASE) DONT_USE_CELLS="$(ENGINE_LATE_DONT_USE)" \
                     NUM_CORES=$(ENGINE_LATE_CORES)

# ============================================================ stage inputs
ENGINE_COMMON_INPUTS    = flow/engine.mk flow/engine/config.mk constraints/engine_func.sdc
ENGINE_SYNTH_INPUTS     = $(ENGINE_COMMON_INPUTS) designs/engine.json $(ENGINE_RTL) \
                          flow/scripts/synth_memories.tcl
ENGINE_FLOORPLAN_INPUTS = $(ENGINE_COMMON_INPUTS) $(ENGINE_BUILD)/synth.sha256 \
                          flow/engine/pins.tcl flow/engine/pin_runs.tcl flow/engine/macros.tcl flow/engine/pdn.tcl \
                          flow/scripts/scan_swap.tcl flow/scripts/supply_check.tcl
ENGINE_PLACE_INPUTS     = $(ENGINE_COMMON_INPUTS) $(ENGINE_BUILD)/floorplan.sha256 \
                          flow/scripts/scan_stitch.tcl flow/scripts/global_connect.tcl
ENGINE_LATE_INPUTS      = $(ENGINE_COMMON_INPUTS) flow/engine/late.mk flow/scripts/calibrated_rc.tcl \
                          flow/scripts/hold_tally.tcl
ENGINE_CTS_INPUTS       = $(ENGINE_LATE_INPUTS) $(ENGINE_BUILD)/placed.sha256 flow/scripts/scan_restitch.tcl flow/scripts/clock_slew_repair.tcl \
                          flow/scripts/clock_taps.tcl flow/scripts/gate_balance.tcl flow/engine/cts_pre.tcl flow/engine/cts_post.tcl
ENGINE_ROUTE_INPUTS     = $(ENGINE_LATE_INPUTS) $(ENGINE_BUILD)/cts.sha256
ENGINE_ECO_INPUTS       = $(ENGINE_LATE_INPUTS) $(ENGINE_BUILD)/routed.sha256 \
                          flow/engine/eco.tcl \
                          $(wildcard flow/scripts/eco_*.tcl)
ENGINE_FINAL_INPUTS     = $(ENGINE_LATE_INPUTS) $(ENGINE_BUILD)/eco.sha256 \
                          flow/engine/final_report.tcl

.PHONY: engine-synth engine-floorplan engine-place engine-checks engine-check-bad engine-early engine-image
.PHONY: engine-synth-run engine-floorplan-run engine-place-run
.PHONY: engine-cts engine-route engine-eco engine-final engine-cts-run engine-route-run engine-eco-run engine-final-run

# ============================================================ stages
engine-synth:
	@flow/scripts/stage.sh $(ENGINE_BUILD)/synth $(ENGINE_SYNTH_INPUTS) -- \
	    $(MAKE) --no-print-directory engine-synth-run

engine-floorplan: engine-synth
	@flow/scripts/stage.sh $(ENGINE_BUILD)/floorplan $(ENGINE_FLOORPLAN_INPUTS) -- \
	    $(MAKE) --no-print-directory engine-floorplan-run

engine-place: engine-floorplan
	@flow/scripts/stage.sh $(ENGINE_BUILD)/placed $(ENGINE_PLACE_INPUTS) -- \
	    $(MAKE) --no-print-directory engine-place-run
	@$(MAKE) --no-print-directory engine-checks

engine-synth-run:
	$(ENGINE_ORFS_SYNTH) clean_synth
	$(ENGINE_ORFS_SYNTH) synth
	cp $(ENGINE_RESULTS)/1_2_yosys.v  $(ENGINE_BUILD)/synth.v
	cp $(ENGINE_RESULTS)/1_synth.odb  $(ENGINE_BUILD)/synth.odb
	cp $(ENGINE_RESULTS)/1_synth.sdc  $(ENGINE_BUILD)/synth.sdc

engine-floorplan-run:
	$(ENGINE_ORFS) clean_floorplan
	$(ENGINE_ORFS) do-floorplan
	cp $(ENGINE_RESULTS)/2_floorplan.odb $(ENGINE_BUILD)/floorplan.odb
	cp $(ENGINE_RESULTS)/2_floorplan.sdc $(ENGINE_BUILD)/floorplan.sdc

engine-place-run:
	$(ENGINE_ORFS) clean_place
	$(ENGINE_ORFS) do-place
	cp $(ENGINE_RESULTS)/3_place.odb $(ENGINE_BUILD)/placed.odb
	cp $(ENGINE_RESULTS)/3_place.sdc $(ENGINE_BUILD)/placed.sdc

engine-cts: engine-place
	@flow/scripts/stage.sh $(ENGINE_BUILD)/cts $(ENGINE_CTS_INPUTS) -- \
	    $(MAKE) --no-print-directory engine-cts-run

engine-route: engine-cts
	@flow/scripts/stage.sh $(ENGINE_BUILD)/routed $(ENGINE_ROUTE_INPUTS) -- \
	    $(MAKE) --no-print-directory engine-route-run

engine-eco: engine-route
	@flow/scripts/stage.sh $(ENGINE_BUILD)/eco $(ENGINE_ECO_INPUTS) -- \
	    $(MAKE) --no-print-directory engine-eco-run

engine-final: engine-eco
	@flow/scripts/stage.sh $(ENGINE_BUILD)/final $(ENGINE_FINAL_INPUTS) -- \
	    $(MAKE) --no-print-directory engine-final-run

# Each late stage starts from the saved database of the stage before, not
# from whatever the ORFS work folder holds.
engine-cts-run:
	cp $(ENGINE_BUILD)/placed.odb $(ENGINE_RESULTS)/3_place.odb
	cp $(ENGINE_BUILD)/placed.sdc $(ENGINE_RESULTS)/3_place.sdc
	$(ENGINE_ORFS_LATE) clean_cts
	$(ENGINE_ORFS_LATE) do-cts
	cp $(ENGINE_RESULTS)/4_cts.odb $(ENGINE_BUILD)/cts.odb
	cp $(ENGINE_RESULTS)/4_cts.sdc $(ENGINE_BUILD)/cts.sdc

engine-route-run:
	cp $(ENGINE_BUILD)/cts.odb $(ENGINE_RESULTS)/4_cts.odb
	cp $(ENGINE_BUILD)/cts.sdc $(ENGINE_RESULTS)/4_cts.sdc
	$(ENGINE_ORFS_LATE) clean_route
	$(ENGINE_ORFS_LATE) do-5_1_grt
	$(ENGINE_ORFS_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ENGINE_RESULTS)/5_route.odb $(ENGINE_BUILD)/routed.odb
	cp $(ENGINE_RESULTS)/5_route.sdc $(ENGINE_BUILD)/routed.sdc

# The last misses are repaired on the routed database with its extracted
# parasitics, and only the touched nets are routed again.
engine-eco-run:
	cp $(ENGINE_BUILD)/routed.odb $(ENGINE_RESULTS)/5_route.odb
	cp $(ENGINE_BUILD)/routed.sdc $(ENGINE_RESULTS)/5_route.sdc
	$(ENGINE_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/engine/eco.tcl RUN_LOG_NAME_STEM=5_eco
	cp $(ENGINE_RESULTS)/5_eco.odb $(ENGINE_BUILD)/eco.odb
	cp $(ENGINE_RESULTS)/5_eco.sdc $(ENGINE_BUILD)/eco.sdc

engine-final-run:
	cp $(ENGINE_BUILD)/eco.odb $(ENGINE_RESULTS)/5_route.odb
	cp $(ENGINE_BUILD)/eco.sdc $(ENGINE_RESULTS)/5_route.sdc
	$(ENGINE_ORFS_LATE) clean_finish
	$(ENGINE_ORFS_LATE) do-finish
	$(ENGINE_ORFS_LATE) do-gds
	cp $(ENGINE_RESULTS)/6_final.odb $(ENGINE_BUILD)/final.odb
	cp $(ENGINE_RESULTS)/6_final.gds $(ENGINE_BUILD)/final.gds
	cp $(ENGINE_RESULTS)/6_final.v   $(ENGINE_BUILD)/final.v
	cp $(ENGINE_RESULTS)/6_final.sdc $(ENGINE_BUILD)/final.sdc

# ============================================================ checks
engine-checks:
	for mode in func shift; do \
	    $(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl \
	        RUN_LOG_NAME_STEM=check_placed_$$mode CHECK_DB=$(abspath $(ENGINE_BUILD))/placed.odb \
	        CHECK_SDC=$(CURDIR)/constraints/engine_$$mode.sdc || exit 1; \
	done
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=$(abspath $(ENGINE_BUILD))/placed.odb

# Each check must reject a bad input: a routing layer above M6, an SDC line
# that names a port the engine lacks, and a grid without the SRAM straps.
ENGINE_BAD_SDC  = $(abspath $(ENGINE_BUILD))/bad_port.sdc
ENGINE_BAD_PDN  = $(ENGINE_BUILD)/pdn_without_sram.tcl
ENGINE_BAD_GRID = $(ENGINE_BUILD)/grid_without_sram.tcl

engine-check-bad:
	@if $(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	        RUN_LOG_NAME_STEM=check_floorplan_bad CHECK_DB=$(abspath $(ENGINE_BUILD))/placed.odb \
	        MAX_ROUTING_LAYER=M7 > $(ENGINE_BUILD)/check_floorplan_bad.log 2>&1; then \
	    echo "engine-check-bad: check_floorplan passed MAX_ROUTING_LAYER=M7"; exit 1; \
	fi
	@grep "^FAIL" $(ENGINE_BUILD)/check_floorplan_bad.log
	@cp constraints/engine_func.sdc $(ENGINE_BAD_SDC)
	@echo 'set_input_delay 0 -clock clk [get_ports feed_parity]' >> $(ENGINE_BAD_SDC)
	@if $(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl \
	        RUN_LOG_NAME_STEM=check_placed_bad CHECK_DB=$(abspath $(ENGINE_BUILD))/placed.odb \
	        CHECK_SDC=$(ENGINE_BAD_SDC) > $(ENGINE_BUILD)/check_placed_bad.log 2>&1; then \
	    echo "engine-check-bad: check_placed passed an SDC that names a missing port"; exit 1; \
	fi
	@grep "^FAIL" $(ENGINE_BUILD)/check_placed_bad.log
	@sed '/SRAM grid/,$$d' flow/engine/pdn.tcl > $(ENGINE_BAD_PDN)
	@printf 'read_db %s\nsource %s\npdngen\nsource %s\n' $(ENGINE_RESULTS)/2_3_floorplan_tapcell.odb \
	    $(ENGINE_BAD_PDN) flow/scripts/supply_check.tcl > $(ENGINE_BAD_GRID)
	@if openroad -exit -no_init $(ENGINE_BAD_GRID) > $(ENGINE_BUILD)/supply_check_bad.log 2>&1; then \
	    echo "engine-check-bad: supply_check passed a grid without SRAM straps"; exit 1; \
	fi
	@grep "FLW-0943" $(ENGINE_BUILD)/supply_check_bad.log
	@echo "engine-check-bad: every check failed as expected"

engine-early:
	signoff run signoff/engine.toml --early $(ENGINE_BUILD)/placed.odb

engine-image:
	IMAGE_DB=$(ENGINE_BUILD)/placed.odb IMAGE_WIDTH=400 IMAGE_FILE=runs/engine_placed.png \
	    openroad -exit -no_init flow/scripts/layout_image.tcl
