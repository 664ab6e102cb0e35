# ----------------------------------------------------------------------------
# flat.mk                Flat timing of both levels and final layout checks
# ----------------------------------------------------------------------------

FLAT_BUILD    ?= build/flat
FLAT_THREADS  ?= 2
FLAT_SESSIONS ?= func:SS func:FF shift:SS shift:FF

# ============================================================ inputs
# The sign-off's own output of each level
FLAT_TILE_NETLIST      ?= build/signoff/tile/layout/final.v
FLAT_ENGINE_NETLIST    ?= build/signoff/engine/layout/final.v
FLAT_TILE_PARASITICS   ?= build/signoff/tile/parasitics
FLAT_ENGINE_PARASITICS ?= build/signoff/engine/parasitics
FLAT_ENGINE_REPORT     ?= build/signoff/engine/report.json

FLAT_RUN = FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
           FLAT_TILE_PARASITICS=$(FLAT_TILE_PARASITICS) FLAT_ENGINE_PARASITICS=$(FLAT_ENGINE_PARASITICS) \
           FLAT_ENGINE_REPORT=$(FLAT_ENGINE_REPORT) FLAT_THREADS=$(FLAT_THREADS) \
           scripts/flat_timing/run.sh

.PHONY: flat-timing flat-timing-bad flat-timing-dev flat-netlist-dev flat-estimate-dev

# ============================================================ flat timing
flat-timing:
	$(FLAT_RUN) $(FLAT_BUILD)/timing $(FLAT_SESSIONS)

# The check must fail on a missing engine SPEF, and on an engine SPEF in
# which one link net (v2c_out_data[3]) has 1 Mohm resistors, where the v2c
# hop from u_engine0 to its station must miss setup on that bit.
FLAT_BAD       = $(FLAT_BUILD)/bad
FLAT_BAD_CASES ?= missing resistance

flat-timing-bad:
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)/none $(FLAT_BAD)/spoiled
	@if [[ " $(FLAT_BAD_CASES) " == *" missing "* ]]; then \
	    if $(MAKE) --no-print-directory flat-timing FLAT_SESSIONS=func:SS FLAT_BUILD=$(FLAT_BAD)/missing \
	            FLAT_ENGINE_PARASITICS=$(FLAT_BAD)/none > $(FLAT_BAD)/missing.log 2>&1; then \
	        echo "flat-timing-bad: the check passed without the engine SPEF"; exit 1; \
	    fi; \
	    grep "^FAIL  func/SS session .*engine_spef missing" $(FLAT_BAD)/missing.log || \
	        { echo "flat-timing-bad: the check failed, but not on the missing engine SPEF"; exit 1; }; \
	fi
	@if [[ " $(FLAT_BAD_CASES) " == *" resistance "* ]]; then \
	    python3 scripts/flat_timing/spoil_spef.py $(FLAT_ENGINE_PARASITICS)/SS.spef \
	        $(FLAT_BAD)/spoiled/SS.spef 'v2c_out_data[3]' 1000000 || exit 1; \
	    if $(MAKE) --no-print-directory flat-timing FLAT_SESSIONS=func:SS FLAT_BUILD=$(FLAT_BAD)/resistance \
	            FLAT_ENGINE_PARASITICS=$(FLAT_BAD)/spoiled > $(FLAT_BAD)/resistance.log 2>&1; then \
	        echo "flat-timing-bad: the check passed a link net of 2 Mohm"; exit 1; \
	    fi; \
	    grep -E '^FAIL  func/SS v2c 0-1 hop 1 .*setup -[0-9.]+ ps [^;]*-> u_coupling\.g_link\[0\]\.u_v2c_send\.out_data\[3\]' \
	        $(FLAT_BAD)/resistance.log | cut -c 1-200 || \
	        { echo "flat-timing-bad: the check failed, but not on the spoiled link net"; exit 1; }; \
	fi
	@echo "flat-timing-bad: the check failed as expected"

# ============================================================ development inputs
# The first routed engine and the placed tile, which has no clock tree and
# no extracted parasitics. The run must end in FAIL on the missing top SPEF.
FLAT_DEV_ENGINE  = build/signoff/engine_trial
FLAT_DEV_DB     ?= build/tile/placed.odb
FLAT_DEV_NETLIST = $(FLAT_BUILD)/tile.v

flat-netlist-dev:
	mkdir -p $(FLAT_BUILD)
	NETLIST_DB=$(FLAT_DEV_DB) NETLIST_OUT=$(FLAT_DEV_NETLIST) \
	    openroad -no_init -exit -threads $(FLAT_THREADS) scripts/flat_timing/write_netlist.tcl \
	    > $(FLAT_BUILD)/write_netlist.log 2>&1
	@tail -n 1 $(FLAT_BUILD)/write_netlist.log

flat-timing-dev: flat-netlist-dev
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(FLAT_BUILD)/dev \
	    FLAT_TILE_NETLIST=$(FLAT_DEV_NETLIST) FLAT_TILE_PARASITICS= \
	    FLAT_ENGINE_NETLIST=$(FLAT_DEV_ENGINE)/layout/final.v \
	    FLAT_ENGINE_PARASITICS=$(FLAT_DEV_ENGINE)/parasitics \
	    FLAT_ENGINE_REPORT=$(FLAT_DEV_ENGINE)/report.json

# Placement-estimated top parasitics, to exercise the stitching of the two
# levels before the tile is extracted. Never an input of the real check.
flat-estimate-dev:
	mkdir -p $(FLAT_BUILD)/estimate
	ESTIMATE_DB=$(FLAT_DEV_DB) ESTIMATE_SPEF=$(FLAT_BUILD)/estimate/SS.spef \
	ESTIMATE_LIBS="$$(make -s --no-print-directory -f scripts/flat_timing/libs.mk SS) $(abspath build/tile/views/ldpc_engine_slow.lib)" \
	    openroad -no_init -exit -threads $(FLAT_THREADS) scripts/flat_timing/estimate_spef.tcl \
	    > $(FLAT_BUILD)/estimate/estimate.log 2>&1
	cp $(FLAT_BUILD)/estimate/SS.spef $(FLAT_BUILD)/estimate/FF.spef

# ============================================================ final layouts
# The specification's targets that the sign-off does not measure, on the
# routed databases of both levels
FINAL_ENGINE_DB ?= build/engine/final.odb
FINAL_TILE_DB   ?= build/tile/final.odb
FINAL_BUILD      = $(FLAT_BUILD)/final

FINAL_ENGINE_CHECK = $(ENGINE_ORFS) NUM_CORES=$(FLAT_THREADS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl
FINAL_TILE_CHECK   = timeout 600 openroad -python -exit -threads $(FLAT_THREADS) scripts/check_tile_floorplan.py

.PHONY: final-checks final-checks-bad clock-slew clock-slew-bad

# ============================================================ clock-tree slew
# Every clock-tree pin of each level at SS, FF and TT in both modes, with
# the sign-off's extracted parasitics, against the SDC's clock-path limit
FINAL_ENGINE_PARASITICS ?= build/signoff/engine/parasitics
FINAL_TILE_PARASITICS   ?= build/signoff/tile/parasitics
FINAL_ENGINE_VIEWS      ?= build/tile/views/ldpc_engine_CORNER.lib
SLEW_BUILD               = $(FLAT_BUILD)/clock_slew

clock-slew:
	@status=0; \
	scripts/clock_slew/run.sh engine $(FINAL_ENGINE_DB) $(FINAL_ENGINE_PARASITICS) $(SLEW_BUILD) || status=1; \
	scripts/clock_slew/run.sh tile $(FINAL_TILE_DB) $(FINAL_TILE_PARASITICS) $(SLEW_BUILD) $(FINAL_ENGINE_VIEWS) || status=1; \
	exit $$status

# A limit of 5 ps, which no tree meets, must fail at every session.
clock-slew-bad:
	rm -rf $(SLEW_BUILD)_bad
	mkdir -p $(SLEW_BUILD)_bad
	sed 's/-clock_path 80 /-clock_path 5 /' constraints/engine_func.sdc > $(SLEW_BUILD)_bad/engine_func.sdc
	@grep -q -- "-clock_path 5 " $(SLEW_BUILD)_bad/engine_func.sdc
	@if SLEW_DB=$(FINAL_ENGINE_DB) SLEW_SPEF=$(FINAL_ENGINE_PARASITICS)/SS.spef SLEW_SDC=$(SLEW_BUILD)_bad/engine_func.sdc \
	        SLEW_LIBS="$$(make -s --no-print-directory -f scripts/flat_timing/libs.mk SS)" SLEW_CORNER=SS SLEW_MODE=func \
	        SLEW_OUT=$(SLEW_BUILD)_bad/engine.txt openroad -no_init -no_splash -exit -threads 2 scripts/clock_slew/clock_slew.tcl \
	        > $(SLEW_BUILD)_bad/engine.log 2>&1; then \
	    echo "clock-slew-bad: the check passed a 5 ps limit"; exit 1; \
	fi
	@grep "^clock_slew: FAIL SS/func: .* limit 5 ps, [1-9][0-9]* over" $(SLEW_BUILD)_bad/engine.txt
	@echo "clock-slew-bad: the check failed as expected"

final-checks:
	mkdir -p $(FINAL_BUILD)
	-@$(MAKE) --no-print-directory clock-slew
	@status=0; \
	CLOCK_SLEW_REPORT=$(abspath $(SLEW_BUILD))/engine.txt \
	$(FINAL_ENGINE_CHECK) RUN_LOG_NAME_STEM=check_final CHECK_STAGE=final \
	    CHECK_DB=$(abspath $(FINAL_ENGINE_DB)) > $(FINAL_BUILD)/engine.log 2>&1 || status=1; \
	grep -E "^(FAIL|  |[a-z ]{13} )|^check_floorplan" $(FINAL_BUILD)/engine.log; \
	CLOCK_SLEW_REPORT=$(abspath $(SLEW_BUILD))/tile.txt \
	$(FINAL_TILE_CHECK) $(FINAL_TILE_DB) final > $(FINAL_BUILD)/tile.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|N/A) |passed, " $(FINAL_BUILD)/tile.log; \
	if [ $$status -ne 0 ]; then echo "final-checks: FAIL"; exit 1; fi; \
	echo "final-checks: PASS"

# Each new item must fail on a bad input. The engine's placed database
# stands in as a final one (unrouted, below the utilization band), the tile
# gets a copy with half its cells made SLVT, and both levels read an SDC
# that limits clock slew with no slew measurement at hand.
FINAL_BAD = $(FLAT_BUILD)/final_bad

final-checks-bad:
	rm -rf $(FINAL_BAD)
	mkdir -p $(FINAL_BAD)
	cp constraints/engine_func.sdc $(FINAL_BAD)/engine_slew.sdc
	cp constraints/tile_func.sdc $(FINAL_BAD)/tile_slew.sdc
	echo 'set_max_transition 60 -clock_path [all_clocks]' | tee -a $(FINAL_BAD)/engine_slew.sdc >> $(FINAL_BAD)/tile_slew.sdc
	@if $(FINAL_ENGINE_CHECK) RUN_LOG_NAME_STEM=check_final_bad CHECK_STAGE=final \
	        CHECK_DB=$(abspath build/engine/placed.odb) CHECK_SDC_FILES=$(abspath $(FINAL_BAD))/engine_slew.sdc \
	        > $(FINAL_BAD)/engine.log 2>&1; then \
	    echo "final-checks-bad: check_floorplan passed a placed engine as final"; exit 1; \
	fi
	@for reason in "routed utilization .* is outside" "signal nets are not routed" "clock slew limit at engine_slew.sdc"; do \
	    grep -E "^FAIL: (.* )?$$reason" $(FINAL_BAD)/engine.log || \
	        { echo "final-checks-bad: engine check did not fail on: $$reason"; exit 1; }; \
	done
	SPOIL_IN=$(abspath build/tile/placed.odb) SPOIL_OUT=$(abspath $(FINAL_BAD))/tile_slvt.odb \
	    openroad -no_init -exit -threads $(FLAT_THREADS) scripts/flat_timing/spoil_layout.tcl > $(FINAL_BAD)/spoil.log 2>&1
	@tail -n 1 $(FINAL_BAD)/spoil.log
	@if $(FINAL_TILE_CHECK) $(FINAL_BAD)/tile_slvt.odb final $(FINAL_BAD)/tile_slew.sdc > $(FINAL_BAD)/tile.log 2>&1; then \
	    echo "final-checks-bad: check_tile_floorplan passed a spoiled tile"; exit 1; \
	fi
	@for reason in "SLVT share of top cells" "signal nets routed" "clock-pin slew .*tile_slew.sdc"; do \
	    grep -E "^FAIL  $$reason" $(FINAL_BAD)/tile.log || \
	        { echo "final-checks-bad: tile check did not fail on: $$reason"; exit 1; }; \
	done
	@echo "final-checks-bad: every new item failed as expected"
