# ===========================================================================
# baseline.mk : hold buffers, power, clock and size tables of each level
# ===========================================================================

BASELINE_BUILD    := build/baseline
BASELINE_OPENROAD  = openroad -no_init -no_splash -threads 1 -exit
BASELINE_CORNERS   = slow fast

# Goals of the area and power recovery that no sign-off figure carries
BASELINE_ENGINE_HOLDS = 1200
BASELINE_TILE_HOLDS   = 1500
BASELINE_SLVT_PCT     = 5

.PHONY: baseline baseline-engine baseline-tile baseline-bad

baseline: baseline-engine baseline-tile

# The tile is timed through the engine's views of the same corner
baseline_libs = $(call views_libs,$(2)) $(if $(filter tile,$(1)),$(VIEWS_ENGINE)/ldpc_engine_$(2).lib)
baseline_logs = build/$(1)/orfs/logs/asap7/$(1)/base

# ------------------------------------------------------------ one level
# Hold buffers of the final database with their classes, the hold buffers
# of each stage database, and the clock at SS and FF.
define baseline_sessions
	rm -rf $(BASELINE_BUILD)/$(1)
	mkdir -p $(BASELINE_BUILD)/$(1)
	HOLD_DB=build/$(1)/final.odb HOLD_LEVEL=$(1) HOLD_LIST=$(BASELINE_BUILD)/$(1)/holds.txt \
	    $(BASELINE_OPENROAD) scripts/hold_report/hold_count.tcl > $(BASELINE_BUILD)/$(1)/hold_count.log 2>&1 || \
	    { tail -n 5 $(BASELINE_BUILD)/$(1)/hold_count.log; exit 1; }
	for stage in $(2) final; do \
	    BASE_DB=build/$(1)/$$stage.odb BASE_OUT=$(BASELINE_BUILD)/$(1)/$$stage.names \
	        $(BASELINE_OPENROAD) scripts/baseline/stage.tcl > $(BASELINE_BUILD)/$(1)/$$stage.log 2>&1 || \
	        { tail -n 5 $(BASELINE_BUILD)/$(1)/$$stage.log; exit 1; }; \
	done
	$(foreach corner,$(BASELINE_CORNERS),\
	BASE_DB=build/$(1)/final.odb BASE_SPEF=$(VIEWS_BUILD)/$(1)/ldpc_$(1)_$(corner).spef \
	BASE_SDC=constraints/$(1)_func.sdc BASE_LIBS="$(call baseline_libs,$(1),$(corner))" \
	BASE_CORNER=$(call views_kit,$(corner)) BASE_ROOT=$(CURDIR) \
	    $(BASELINE_OPENROAD) scripts/baseline/clock.tcl > $(BASELINE_BUILD)/$(1)/clock_$(corner).log 2>&1 || \
	    { tail -n 5 $(BASELINE_BUILD)/$(1)/clock_$(corner).log; exit 1; }
	)
endef

baseline_clock = $(foreach corner,$(BASELINE_CORNERS),--clock $(BASELINE_BUILD)/$(1)/clock_$(corner).log)

baseline-engine:
	$(call baseline_sessions,engine,cts routed eco)
	python3 scripts/baseline/summary.py --level engine --holds $(BASELINE_BUILD)/engine/holds.txt \
	    --stage "clock tree=$(BASELINE_BUILD)/engine/cts.names:$(call baseline_logs,engine)/4_1_cts.log" \
	    --stage "global route=$(BASELINE_BUILD)/engine/routed.names:$(call baseline_logs,engine)/5_1_grt.log" \
	    --stage "routed repair=$(BASELINE_BUILD)/engine/eco.names:$(call baseline_logs,engine)/5_eco.log" \
	    --final-cells $(BASELINE_BUILD)/engine/final.log --signoff build/signoff/engine \
	    $(call baseline_clock,engine) --out $(BASELINE_BUILD)/engine.txt \
	    --max-holds $(BASELINE_ENGINE_HOLDS) --max-slvt-pct $(BASELINE_SLVT_PCT)

# The tile has no repair on the routed database
baseline-tile:
	$(call baseline_sessions,tile,cts routed)
	python3 scripts/baseline/summary.py --level tile --holds $(BASELINE_BUILD)/tile/holds.txt \
	    --stage "clock tree=$(BASELINE_BUILD)/tile/cts.names:$(call baseline_logs,tile)/4_1_cts.log" \
	    --stage "global route=$(BASELINE_BUILD)/tile/routed.names:$(call baseline_logs,tile)/5_1_grt.log" \
	    --final-cells $(BASELINE_BUILD)/tile/final.log --signoff build/signoff/tile \
	    $(call baseline_clock,tile) --out $(BASELINE_BUILD)/tile.txt \
	    --max-holds $(BASELINE_TILE_HOLDS) --max-slvt-pct $(BASELINE_SLVT_PCT)

# With the clock-tree stage alone, the later hold buffers belong to no
# stage. With a bound below the engine's count, the bound must fail.
baseline_engine_args = --level engine --holds $(BASELINE_BUILD)/engine/holds.txt \
	--final-cells $(BASELINE_BUILD)/engine/final.log --signoff build/signoff/engine \
	$(call baseline_clock,engine) --out $(BASELINE_BUILD)/bad.txt

baseline-bad:
	@if python3 scripts/baseline/summary.py $(baseline_engine_args) \
	        --stage "clock tree=$(BASELINE_BUILD)/engine/cts.names:$(call baseline_logs,engine)/4_1_cts.log" \
	        --max-holds $(BASELINE_ENGINE_HOLDS) --max-slvt-pct $(BASELINE_SLVT_PCT) \
	        > $(BASELINE_BUILD)/bad.log 2>&1; then \
	    echo "baseline-bad: the tables were made from the clock-tree stage alone"; exit 1; \
	fi
	@grep "in no stage database" $(BASELINE_BUILD)/bad.log
	@if python3 scripts/baseline/summary.py $(baseline_engine_args) \
	        --stage "clock tree=$(BASELINE_BUILD)/engine/cts.names:$(call baseline_logs,engine)/4_1_cts.log" \
	        --stage "global route=$(BASELINE_BUILD)/engine/routed.names:$(call baseline_logs,engine)/5_1_grt.log" \
	        --stage "routed repair=$(BASELINE_BUILD)/engine/eco.names:$(call baseline_logs,engine)/5_eco.log" \
	        --max-holds 1 --max-slvt-pct $(BASELINE_SLVT_PCT) > $(BASELINE_BUILD)/bad_bound.log 2>&1; then \
	    echo "baseline-bad: a bound of one hold buffer passed"; exit 1; \
	fi
	@grep "above the bound of 1$$" $(BASELINE_BUILD)/bad_bound.log
	@echo "baseline-bad: the tables failed as expected"
