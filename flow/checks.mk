# ===========================================================================
# checks.mk : reset simulation and scan flush
# ===========================================================================

CHECKS_BUILD   := build/checks
CHECKS_NETLIST := $(CHECKS_BUILD)/engine_placed.v

.PHONY: reset-sim reset-sim-bad scan-flush scan-flush-bad checks-netlist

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
# Written afresh every time, so the check never reads a stale netlist
checks-netlist:
	mkdir -p $(CHECKS_BUILD)
	rm -f $(CHECKS_NETLIST)
	NETLIST_DB=build/engine/placed.odb NETLIST_OUT=$(CHECKS_NETLIST) \
	    openroad -exit -no_init -threads 4 scripts/scan_flush/write_netlist.tcl \
	    > $(CHECKS_BUILD)/write_netlist.log 2>&1
	@tail -n 1 $(CHECKS_BUILD)/write_netlist.log

scan-flush: checks-netlist
	scripts/scan_flush/run.sh $(CHECKS_BUILD)/scan $(CHECKS_NETLIST)

# Two broken copies: a scan enable tied low must fail the simulation, and a
# stitch that skips a flop must fail the trace.
SCAN_BAD        := $(CHECKS_BUILD)/scan_bad
SCAN_BAD_MODELS := $(SCAN_BAD)/cells.v scripts/scan_flush/icg_cells.v \
                   rtl/models/fakeram_256x128.sv rtl/models/fakeram7_128x64.sv

scan-flush-bad: checks-netlist
	rm -rf $(SCAN_BAD)
	mkdir -p $(SCAN_BAD)
	scripts/scan_flush/cell_models.sh $(SCAN_BAD)/cells.v
	for case in enable stitch; do \
	    python3 scripts/scan_flush/break_netlist.py $$case $(CHECKS_NETLIST) \
	        $(SCAN_BAD)/$$case.v $(SCAN_BAD_MODELS) || exit 1; \
	    if scripts/scan_flush/run.sh $(SCAN_BAD)/$$case $(SCAN_BAD)/$$case.v \
	            > $(SCAN_BAD)/$$case.log 2>&1; then \
	        echo "scan-flush-bad: the check passed the $$case break"; exit 1; \
	    fi; \
	done
	@grep -m 3 "SCAN-FLUSH FAIL" $(SCAN_BAD)/enable.log
	@grep "on no chain" $(SCAN_BAD)/stitch.log
	@echo "scan-flush-bad: the check failed as expected"
