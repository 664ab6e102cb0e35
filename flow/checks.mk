# ===========================================================================
# checks.mk : reset simulation and scan flush
# ===========================================================================

CHECKS_BUILD   := build/checks
CHECKS_NETLIST := $(CHECKS_BUILD)/engine_placed.v

.PHONY: reset-sim reset-sim-bad scan-flush scan-flush-bad checks-netlist \
        scan-flush-tile scan-flush-tile-bad scan-tile-netlists

# ============================================================ reset
reset-sim:
	scripts/reset_sim/run.sh $(CHECKS_BUILD)/reset

# A scratch copy of the RTL loses the reset of dec_valid and must fail
reset-sim-bad:
	rm -rf $(CHECKS_BUILD)/reset_bad
	mkdir -p $(CHECKS_BUILD)/reset_bad
	cp -r rtl $(CHECKS_BUILD)/reset_bad/
	patch -p1 -d $(CHECKS_BUILD)/reset_bad < scripts/reset_sim/dec_valid_no_reset.patch
	@if scripts/reset_sim/run.sh $(CHECKS_BUILD)/reset_bad/out $(CHECKS_BUILD)/reset_bad \
	        > $(CHECKS_BUILD)/reset_bad/check.log 2>&1; then \
	    echo "reset-sim-bad: the check passed an RTL without the dec_valid reset"; exit 1; \
	fi
	@grep "dec_valid is x" $(CHECKS_BUILD)/reset_bad/check.log | head -n 3
	@echo "reset-sim-bad: the check failed as expected"

# ============================================================ scan
SCAN_ENGINE_DB ?= build/engine/placed.odb
SCAN_TILE_DB   ?= build/tile/placed.odb
SCAN_BUILD     := build/scan
SCAN_MODELS     = $(1)/cells.v scripts/scan_flush/icg_cells.v \
                  rtl/models/fakeram_256x128.sv rtl/models/fakeram7_128x64.sv

# Written afresh every time, so a check never reads a stale netlist
define write-netlist
rm -f $(2)
NETLIST_DB=$(1) NETLIST_OUT=$(2) openroad -exit -no_init -threads 2 \
    scripts/scan_flush/write_netlist.tcl > $(2:.v=.log) 2>&1
@tail -n 1 $(2:.v=.log)
endef

# ------------------------------------------------------------ engine
SCAN_ENGINE_OPTIONS := -c "clk clk clk clk" -1 "rst_n"

checks-netlist:
	mkdir -p $(CHECKS_BUILD)
	$(call write-netlist,$(SCAN_ENGINE_DB),$(CHECKS_NETLIST))

scan-flush: checks-netlist
	scripts/scan_flush/run.sh $(SCAN_ENGINE_OPTIONS) $(CHECKS_BUILD)/scan $(CHECKS_NETLIST)

# Two broken copies: a scan enable tied low must fail the simulation, and a
# stitch that skips a flop must fail the trace.
SCAN_BAD := $(CHECKS_BUILD)/scan_bad

scan-flush-bad: checks-netlist
	rm -rf $(SCAN_BAD)
	mkdir -p $(SCAN_BAD)
	scripts/scan_flush/cell_models.sh $(SCAN_BAD)/cells.v
	for case in enable stitch; do \
	    python3 scripts/scan_flush/break_netlist.py $$case --chain 2 --flop 1000 \
	        --netlists $(CHECKS_NETLIST) --models $(call SCAN_MODELS,$(SCAN_BAD)) \
	        --output $(SCAN_BAD)/$$case.v || exit 1; \
	    if scripts/scan_flush/run.sh $(SCAN_ENGINE_OPTIONS) $(SCAN_BAD)/$$case $(SCAN_BAD)/$$case.v \
	            > $(SCAN_BAD)/$$case.log 2>&1; then \
	        echo "scan-flush-bad: the check passed the $$case break"; exit 1; \
	    fi; \
	done
	@grep -m 3 "SCAN-FLUSH FAIL" $(SCAN_BAD)/enable.log
	@grep "on no chain" $(SCAN_BAD)/stitch.log
	@echo "scan-flush-bad: the check failed as expected"

# ------------------------------------------------------------ tile
# The engines are hardened macros in the tile database, so the engine's own
# netlist is simulated and traced under each instance.
SCAN_TILE_NETLIST   := $(SCAN_BUILD)/tile_placed.v
SCAN_TILE_ENGINE    := $(SCAN_BUILD)/engine_placed.v
SCAN_TILE_OPTIONS   := -c "$(foreach chain,$(shell seq 0 18),clk) hclk" \
                       -a "rst_n=none hresetn=hclk ahb_*=hclk" -1 "rst_n hresetn"
SCAN_TILE_SYNC      := \u_regs.u_cdc_status.u_request_sync.first_q$$_SDFF_PN0_

scan-tile-netlists:
	mkdir -p $(SCAN_BUILD)
	$(call write-netlist,$(SCAN_TILE_DB),$(SCAN_TILE_NETLIST))
	$(call write-netlist,$(SCAN_ENGINE_DB),$(SCAN_TILE_ENGINE))

scan-flush-tile: scan-tile-netlists
	scripts/scan_flush/run.sh $(SCAN_TILE_OPTIONS) $(SCAN_BUILD)/tile $(SCAN_TILE_NETLIST) $(SCAN_TILE_ENGINE)

# Three broken copies of the spine, each of which must fail: a scan enable
# tied low in chain 17, a stitch that skips a flop of chain 18, and chain 19
# ending on the first stage of the status request synchronizer.
SCAN_TILE_BAD := $(SCAN_BUILD)/tile_bad

scan-flush-tile-bad: scan-tile-netlists
	rm -rf $(SCAN_TILE_BAD)
	mkdir -p $(SCAN_TILE_BAD)
	scripts/scan_flush/cell_models.sh $(SCAN_TILE_BAD)/cells.v
	for case in "enable 17 1000" "stitch 18 1000" 'last 19 $(SCAN_TILE_SYNC)'; do \
	    set -- $$case; \
	    python3 scripts/scan_flush/break_netlist.py $$1 --chain $$2 --flop "$$3" \
	        --netlists $(SCAN_TILE_NETLIST) $(SCAN_TILE_ENGINE) \
	        --models $(call SCAN_MODELS,$(SCAN_TILE_BAD)) --output $(SCAN_TILE_BAD)/$$1.v || exit 1; \
	    if scripts/scan_flush/run.sh $(SCAN_TILE_OPTIONS) $(SCAN_TILE_BAD)/$$1 \
	            $(SCAN_TILE_BAD)/$$1.v $(SCAN_TILE_ENGINE) > $(SCAN_TILE_BAD)/$$1.log 2>&1; then \
	        echo "scan-flush-tile-bad: the check passed the $$1 break"; exit 1; \
	    fi; \
	done
	@grep -m 3 "SCAN-FLUSH FAIL" $(SCAN_TILE_BAD)/enable.log
	@grep "on no chain" $(SCAN_TILE_BAD)/stitch.log
	@grep "first stage" $(SCAN_TILE_BAD)/last.log
	@echo "scan-flush-tile-bad: the check failed as expected"
