# ----------------------------------------------------------------------------
# busplan.mk             Bus plan of the spine crossings
# ----------------------------------------------------------------------------

BUSPLAN_BUILD    ?= build/busplan
BUSPLAN_THREADS  ?= 2
BUSPLAN_SESSIONS ?= func:SS func:FF shift:SS shift:FF
BUSPLAN_DOC      ?= doc/bus_plan.rst

# ============================================================ inputs
# Routed databases, netlists and sign-off parasitics of one tile run and
# the engine run it was built on, by default those of the working build
# and its flat timing run. The run names go into every generated table.
BUSPLAN_TILE_RUN          ?= T11
BUSPLAN_ENGINE_RUN        ?= E14
BUSPLAN_TILE_DB           ?= build/tile/final.odb
BUSPLAN_ENGINE_DB         ?= build/engine/final.odb
BUSPLAN_TILE_NETLIST      ?= build/signoff/tile/layout/final.v
BUSPLAN_ENGINE_NETLIST    ?= build/signoff/engine/layout/final.v
BUSPLAN_TILE_PARASITICS   ?= build/signoff/tile/parasitics
BUSPLAN_ENGINE_PARASITICS ?= build/signoff/engine/parasitics
# Output folder of a flat timing run on the same inputs, whose link and
# pass-through figures must agree with these, or none
BUSPLAN_FLAT_TIMING       ?= build/flat/timing

BUSPLAN_OUT = $(BUSPLAN_BUILD)/$(BUSPLAN_TILE_RUN)_$(BUSPLAN_ENGINE_RUN)
# Sequential views without the clock-gate condition, shared by every run
BUSPLAN_LIBERTY = $(BUSPLAN_BUILD)/liberty

BUSPLAN_LAYOUT = timeout 1200 openroad -python -exit -threads $(BUSPLAN_THREADS) scripts/bus_plan/layout.py
BUSPLAN_TIMING = BUSPLAN_TILE_NETLIST=$(BUSPLAN_TILE_NETLIST) BUSPLAN_ENGINE_NETLIST=$(BUSPLAN_ENGINE_NETLIST) \
                 BUSPLAN_TILE_PARASITICS=$(BUSPLAN_TILE_PARASITICS) BUSPLAN_ENGINE_PARASITICS=$(BUSPLAN_ENGINE_PARASITICS) \
                 BUSPLAN_LIBERTY=$(BUSPLAN_LIBERTY) BUSPLAN_THREADS=$(BUSPLAN_THREADS) scripts/bus_plan/timing.sh

.PHONY: bus-plan bus-plan-layout bus-plan-timing bus-plan-tables bus-plan-bad

# ============================================================ bus plan
# One step after the other, so the run keeps to its threads under make -j
bus-plan:
	$(MAKE) --no-print-directory bus-plan-layout
	$(MAKE) --no-print-directory bus-plan-timing
	$(MAKE) --no-print-directory bus-plan-tables

bus-plan-layout:
	mkdir -p $(BUSPLAN_OUT)
	$(BUSPLAN_LAYOUT) $(BUSPLAN_TILE_DB) $(BUSPLAN_ENGINE_DB) $(BUSPLAN_OUT)/layout.json > $(BUSPLAN_OUT)/layout.log 2>&1 || \
	    { grep -E "^ERROR|Error|Traceback" $(BUSPLAN_OUT)/layout.log; echo "bus-plan: layout read failed"; exit 1; }
	@grep "^layout:" $(BUSPLAN_OUT)/layout.log

bus-plan-timing:
	$(BUSPLAN_TIMING) $(BUSPLAN_OUT)/timing $(BUSPLAN_SESSIONS)

# The tables are rewritten only when every input was read. A failing item
# still writes them and ends the target in an error.
bus-plan-tables:
	python3 scripts/bus_plan/format.py $(BUSPLAN_OUT)/layout.json $(BUSPLAN_OUT)/timing \
	    $(or $(BUSPLAN_FLAT_TIMING),none) $(BUSPLAN_DOC) $(BUSPLAN_TILE_RUN) $(BUSPLAN_ENGINE_RUN) \
	    $(BUSPLAN_SESSIONS) | tee $(BUSPLAN_OUT)/verdict.txt

# ============================================================ checks of the check
# Each broken input must stop the bus plan with its own message: a tile
# database with one pass-through stage flop removed, a missing engine
# database, a timing session without its tile SPEF, and a copy of the
# timing output with a line the formatter does not know, which must leave
# a copy of the document as it was.
BUSPLAN_BAD = $(BUSPLAN_BUILD)/bad

bus-plan-bad:
	@test -f $(BUSPLAN_OUT)/timing/func_SS/hops.tsv || { echo "bus-plan-bad: needs the output of make bus-plan"; exit 1; }
	rm -rf $(BUSPLAN_BAD)
	mkdir -p $(BUSPLAN_BAD)/none
	SPOIL_IN=$(BUSPLAN_TILE_DB) SPOIL_OUT=$(BUSPLAN_BAD)/tile_spoiled.odb SPOIL_INSTANCE='u_passthru.stage2_q[100]' \
	    openroad -python -exit -threads $(BUSPLAN_THREADS) scripts/bus_plan/spoil.py > $(BUSPLAN_BAD)/spoil.log 2>&1
	@tail -n 1 $(BUSPLAN_BAD)/spoil.log
	@if $(MAKE) --no-print-directory bus-plan-layout BUSPLAN_OUT=$(BUSPLAN_BAD)/stage \
	        BUSPLAN_TILE_DB=$(BUSPLAN_BAD)/tile_spoiled.odb > $(BUSPLAN_BAD)/stage.log 2>&1; then \
	    echo "bus-plan-bad: a tile without stage 2 bit 100 passed"; exit 1; \
	fi
	grep "^ERROR  pass-through stage 2 has 511 of 512 flops, missing bit 100" $(BUSPLAN_BAD)/stage.log || \
	    { echo "bus-plan-bad: the layout read failed, but not on the missing stage flop"; exit 1; }
	@if $(MAKE) --no-print-directory bus-plan-layout BUSPLAN_OUT=$(BUSPLAN_BAD)/engine \
	        BUSPLAN_ENGINE_DB=$(BUSPLAN_BAD)/none/final.odb > $(BUSPLAN_BAD)/engine.log 2>&1; then \
	    echo "bus-plan-bad: the layout read passed without an engine database"; exit 1; \
	fi
	grep "^ERROR  database missing: $(BUSPLAN_BAD)/none/final.odb" $(BUSPLAN_BAD)/engine.log || \
	    { echo "bus-plan-bad: the layout read failed, but not on the missing engine database"; exit 1; }
	@if $(MAKE) --no-print-directory bus-plan-timing BUSPLAN_OUT=$(BUSPLAN_BAD)/spef BUSPLAN_SESSIONS=func:FF \
	        BUSPLAN_TILE_PARASITICS=$(BUSPLAN_BAD)/none > $(BUSPLAN_BAD)/spef.log 2>&1; then \
	    echo "bus-plan-bad: a timing session passed without the tile SPEF"; exit 1; \
	fi
	grep -P "^error\tinput\ttile_spef missing" $(BUSPLAN_BAD)/spef/timing/func_FF/hops.tsv || \
	    { echo "bus-plan-bad: the session failed, but not on the missing tile SPEF"; exit 1; }
	mkdir -p $(BUSPLAN_BAD)/garbled/timing
	cp -r $(BUSPLAN_OUT)/timing/. $(BUSPLAN_BAD)/garbled/timing/
	cp $(BUSPLAN_OUT)/layout.json $(BUSPLAN_BAD)/garbled/
	sed -i '3i slack of link/v2c/0-1/hop1 is fine' $(BUSPLAN_BAD)/garbled/timing/func_SS/hops.tsv
	cp $(BUSPLAN_DOC) $(BUSPLAN_BAD)/garbled/bus_plan.rst
	@if $(MAKE) --no-print-directory bus-plan-tables BUSPLAN_OUT=$(BUSPLAN_BAD)/garbled \
	        BUSPLAN_DOC=$(BUSPLAN_BAD)/garbled/bus_plan.rst > $(BUSPLAN_BAD)/garbled.log 2>&1; then \
	    echo "bus-plan-bad: the tables were written from a garbled timing output"; exit 1; \
	fi
	grep "^ERROR  .*func_SS/hops.tsv: unparsed line: slack of link" $(BUSPLAN_BAD)/garbled.log || \
	    { echo "bus-plan-bad: the tables failed, but not on the garbled line"; exit 1; }
	cmp -s $(BUSPLAN_DOC) $(BUSPLAN_BAD)/garbled/bus_plan.rst || \
	    { echo "bus-plan-bad: the document copy was rewritten"; exit 1; }
	@echo "bus-plan-bad: every broken input failed as expected"
