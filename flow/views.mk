# ----------------------------------------------------------------------------
# views.mk               Hand-off views of the engine and the tile
# ----------------------------------------------------------------------------

VIEWS_BUILD ?= build/views
VIEWS_ROOT  := $(CURDIR)

# ============================================================ inputs
# The final stage of each level by default. The tile's views are timed
# with the engine views built here.
VIEWS_ENGINE_DB      ?= build/engine/final.odb
VIEWS_ENGINE_GDS     ?= $(VIEWS_ENGINE_DB:.odb=.gds)
VIEWS_ENGINE_NETLIST ?= $(VIEWS_ENGINE_DB:.odb=.v)
VIEWS_TILE_DB        ?= build/tile/final.odb
VIEWS_TILE_GDS       ?= $(VIEWS_TILE_DB:.odb=.gds)
VIEWS_TILE_NETLIST   ?= $(VIEWS_TILE_DB:.odb=.v)

# The run that the views come from, named in every generated header
VIEWS_ENGINE_RUN ?= $(VIEWS_ENGINE_DB)
VIEWS_TILE_RUN   ?= $(VIEWS_TILE_DB)

# Sign-off timing that the hand-off SDC must reproduce
VIEWS_ENGINE_SIGNOFF ?= build/signoff/engine
VIEWS_TILE_SIGNOFF   ?= build/signoff/tile

# ============================================================ corners
VIEWS_CORNERS = slow fast typical
VIEWS_MODES   = func shift
views_kit     = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_NLDM     = $(VIEWS_PLATFORM)/lib/NLDM
views_cells    = $(foreach vt,LVT RVT SLVT,$(addprefix $(VIEWS_NLDM)/asap7sc7p5t_, \
                     AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                     OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
                     SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
# The SRAM views exist at the typical corner only, and serve every corner
VIEWS_SRAM_LIBS = $(VIEWS_NLDM)/fakeram_256x128.lib $(VIEWS_NLDM)/fakeram7_128x64.lib
views_libs      = $(call views_cells,$(call views_kit,$(1))) $(VIEWS_SRAM_LIBS)

# OpenSTA passes no clock edge through an ICG whose SE is held at 1 with the
# kit's views, so in mode shift the registers behind every clock gate go
# untimed. The constraints and their check are timed with copies of the
# sequential views that lack the condition on the gate's clock arc.
VIEWS_LIBERTY   = $(VIEWS_BUILD)/work/liberty
views_gated     = $(patsubst $(VIEWS_NLDM)/%,$(VIEWS_LIBERTY)/%,$(filter %_nldm_220123.lib,$(call views_libs,$(1))))
views_timing    = $(filter-out %_nldm_220123.lib,$(call views_libs,$(1))) $(call views_gated,$(1))

$(VIEWS_LIBERTY)/%.lib: $(VIEWS_NLDM)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	@test $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $<) -gt 0

VIEWS_ENGINE = $(VIEWS_BUILD)/engine
VIEWS_TILE   = $(VIEWS_BUILD)/tile
VIEWS_WORK   = $(VIEWS_BUILD)/work
VIEWS_CHECK  = $(VIEWS_BUILD)/check

# One thread a session. make -j sets how many run side by side.
VIEWS_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
VIEWS_STA      = sta -no_init -no_splash -threads 1 -exit

.PHONY: views views-engine views-tile views-checksums views-check views-check-bad
.PHONY: views-engines views-engines-bad views-port-slack

views: views-engine views-tile

# ============================================================ per level
views_upper  = $(if $(filter engine,$(1)),ENGINE,TILE)
views_db     = $(VIEWS_$(call views_upper,$(1))_DB)
# The tile is timed through the engine's view of the same corner
views_extra  = $(if $(filter tile,$(1)),$(VIEWS_ENGINE)/ldpc_engine_$(2).lib)

views_files = $(foreach level,engine tile,$(VIEWS_BUILD)/$(level)/ldpc_$(level).gds \
                  $(VIEWS_BUILD)/$(level)/ldpc_$(level).v $(VIEWS_BUILD)/$(level)/ldpc_$(level).lef \
                  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/$(level)/ldpc_$(level)_$(corner).lib \
                      $(VIEWS_BUILD)/$(level)/ldpc_$(level)_$(corner).spef \
                      $(foreach mode,$(VIEWS_MODES),$(VIEWS_BUILD)/$(level)/ldpc_$(level)_$(mode)_$(corner).sdc)))

views-engine: $(filter $(VIEWS_ENGINE)/%,$(views_files))
views-tile: $(filter $(VIEWS_TILE)/%,$(views_files))

# A GDS holds its write date in the BGNLIB and every BGNSTR record, and the
# SPEF header the date of extraction, so their sums leave the dates out.
VIEWS_GDS_SUM = python3 $(VIEWS_ROOT)/scripts/views/gds_sum.py

views-checksums: views
	@cd $(VIEWS_BUILD) && $(VIEWS_GDS_SUM) engine/*.gds tile/*.gds
	@cd $(VIEWS_BUILD) && sha256sum engine/*.v tile/*.v
	@cd $(VIEWS_BUILD) && for file in engine/*.spef tile/*.spef; do \
	    echo "$$(grep -v '^\*DATE' $$file | sha256sum | cut -d ' ' -f 1)  $$file"; \
	done

# ------------------------------------------------------------ GDS sum check
# The sum must refuse text, an empty file and cut streams, keep its value
# when only the dates change, and change with one byte of a cell name. The
# cases are made from the kit's cell GDS, which ends in zero padding.
GDS_SUM_BAD   = build/gdssum/bad
GDS_SUM_CELLS = $(VIEWS_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds

.PHONY: gds-sum-bad
gds-sum-bad:
	@rm -rf $(GDS_SUM_BAD) && mkdir -p $(GDS_SUM_BAD)
	@cd $(GDS_SUM_BAD) && cp $(GDS_SUM_CELLS) cells.gds && \
	cp $(VIEWS_ROOT)/constraints/engine_func.sdc text.gds && \
	: > empty.gds && \
	head -c $$(( $$(stat -c %s cells.gds) / 2 )) cells.gds > half.gds && \
	head -c 34 cells.gds > header.gds

	@cd $(GDS_SUM_BAD) && for case in text empty half header; do \
	    if $(VIEWS_GDS_SUM) $$case.gds > $$case.log 2>&1; then \
	        echo "gds-sum-bad: $$case.gds was summed"; exit 1; \
	    fi; \
	    cat $$case.log; \
	done

	@cd $(GDS_SUM_BAD) && printf '\x07\xd1\x00\x02\x00\x03\x00\x04\x00\x05\x00\x06%.0s' 1 2 > date.bin && \
	cp cells.gds redated.gds && cp cells.gds renamed.gds && \
	structures=$$(LC_ALL=C grep -obUaP '\x00\x1c\x05\x02' cells.gds | cut -d : -f 1) && \
	test -n "$$structures" && \
	for offset in 6 $$structures; do \
	    dd if=date.bin of=redated.gds bs=1 seek=$$(( offset + 4 )) conv=notrunc status=none; \
	done && \
	first=$$(echo "$$structures" | head -n 1) && \
	printf '~' | dd of=renamed.gds bs=1 seek=$$(( first + 32 )) conv=notrunc status=none && \
	echo "$$(echo "$$structures" | wc -l) structures redated" && \
	! cmp -s cells.gds redated.gds && ! cmp -s cells.gds renamed.gds

	@cd $(GDS_SUM_BAD) && $(VIEWS_GDS_SUM) cells.gds redated.gds renamed.gds | tee sums.txt
	@cd $(GDS_SUM_BAD) && test $$(wc -l < sums.txt) -eq 3 && \
	original=$$(sed -n 1p sums.txt | cut -c 1-64) && \
	redated=$$(sed -n 2p sums.txt | cut -c 1-64) && \
	renamed=$$(sed -n 3p sums.txt | cut -c 1-64) && \
	{ [ "$$original" = "$$redated" ] || { echo "gds-sum-bad: new dates changed the sum"; exit 1; }; } && \
	{ [ "$$original" != "$$renamed" ] || { echo "gds-sum-bad: a renamed cell kept the sum"; exit 1; }; }
	@echo "gds-sum-bad: the sum failed and held as expected"

# ------------------------------------------------------------ copies
define views_copies
$(VIEWS_BUILD)/$(1)/ldpc_$(1).gds: $(call views_db,$(1))
	@mkdir -p $$(@D)
	cp $(VIEWS_$(call views_upper,$(1))_GDS) $$@

$(VIEWS_BUILD)/$(1)/ldpc_$(1).v: $(call views_db,$(1))
	@mkdir -p $$(@D)
	cp $(VIEWS_$(call views_upper,$(1))_NETLIST) $$@

$(VIEWS_BUILD)/$(1)/ldpc_$(1).lef: $(VIEWS_BUILD)/$(1)/ldpc_$(1)_slow.lib ;
endef

# ------------------------------------------------------------ one corner
# Abstract, parasitics and Liberty of a corner come from one session
define views_corner
$(VIEWS_BUILD)/$(1)/ldpc_$(1)_$(2).spef: $(VIEWS_BUILD)/$(1)/ldpc_$(1)_$(2).lib ;

$(VIEWS_BUILD)/$(1)/ldpc_$(1)_$(2).lib: $(call views_db,$(1)) scripts/views/views.tcl scripts/views/outline_obstructions.tcl scripts/views/input_limit.tcl \
        constraints/$(1)_func.sdc $(call views_extra,$(1),$(2))
	@mkdir -p $$(@D) $(VIEWS_WORK)/$(1)
	@VIEWS_DESIGN=ldpc_$(1) VIEWS_CORNER=$(2) VIEWS_DB=$(call views_db,$(1)) \
	VIEWS_OUT=$$(@D) VIEWS_WORK=$(VIEWS_WORK)/$(1) VIEWS_SDC=constraints/$(1)_func.sdc \
	VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_RUN="$(VIEWS_$(call views_upper,$(1))_RUN)" \
	VIEWS_LIBS="$(call views_libs,$(2)) $(call views_extra,$(1),$(2))" \
	    $(VIEWS_OPENROAD) scripts/views/views.tcl > $(VIEWS_WORK)/$(1)/views_$(2).log 2>&1 || \
	    { tail -n 20 $(VIEWS_WORK)/$(1)/views_$(2).log; exit 1; }
	@grep "FLW-1134" $(VIEWS_WORK)/$(1)/views_$(2).log
endef

# ------------------------------------------------------------ one mode at one corner
define views_sdc
$(VIEWS_BUILD)/$(1)/ldpc_$(1)_$(2)_$(3).sdc: $(VIEWS_BUILD)/$(1)/ldpc_$(1)_$(3).lib \
        scripts/views/handoff_sdc.tcl constraints/$(1)_$(2).sdc $(call views_gated,$(3))
	@mkdir -p $(VIEWS_WORK)/$(1)
	@VIEWS_DESIGN=ldpc_$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_DB=$(call views_db,$(1)) \
	VIEWS_SPEF=$(VIEWS_BUILD)/$(1)/ldpc_$(1)_$(3).spef VIEWS_SDC=constraints/$(1)_$(2).sdc \
	VIEWS_TARGET=$$@ VIEWS_WORK=$(VIEWS_WORK)/$(1) VIEWS_ROOT=$(VIEWS_ROOT) \
	VIEWS_RUN="$(VIEWS_$(call views_upper,$(1))_RUN)" \
	VIEWS_LIBS="$(call views_timing,$(3)) $(call views_extra,$(1),$(3))" \
	    $(VIEWS_OPENROAD) scripts/views/handoff_sdc.tcl > $(VIEWS_WORK)/$(1)/sdc_$(2)_$(3).log 2>&1 || \
	    { tail -n 20 $(VIEWS_WORK)/$(1)/sdc_$(2)_$(3).log; exit 1; }
	@grep "FLW-1145" $(VIEWS_WORK)/$(1)/sdc_$(2)_$(3).log
endef

$(foreach level,engine tile,$(eval $(call views_copies,$(level))))
$(foreach level,engine tile,$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(level),$(corner)))))
$(foreach level,engine tile,$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
    $(eval $(call views_sdc,$(level),$(mode),$(corner))))))

# ============================================================ hand-off check
# Each hand-off SDC is read alone in sta with the hand-off netlist and
# SPEF, and every endpoint's slack is compared with the sign-off's timing
# of the same database.
views_checks = $(foreach level,engine tile,$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
                   $(VIEWS_CHECK)/$(level)_$(mode)_$(corner).tsv)))

define views_check
$(VIEWS_CHECK)/$(1)_$(2)_$(3).tsv: $(VIEWS_BUILD)/$(1)/ldpc_$(1)_$(2)_$(3).sdc $(VIEWS_BUILD)/$(1)/ldpc_$(1).v \
        scripts/views/check_sdc.tcl $(call views_gated,$(3))
	@mkdir -p $$(@D)
	@CHECK_DESIGN=ldpc_$(1) CHECK_NETLIST=$(VIEWS_BUILD)/$(1)/ldpc_$(1).v \
	CHECK_SPEF=$(VIEWS_BUILD)/$(1)/ldpc_$(1)_$(3).spef CHECK_SDC=$$< CHECK_OUT=$$@ \
	CHECK_LIBS="$(call views_timing,$(3)) $(call views_extra,$(1),$(3))" \
	    $(VIEWS_STA) scripts/views/check_sdc.tcl > $$(@:.tsv=.log) 2>&1 || \
	    { tail -n 20 $$(@:.tsv=.log); exit 1; }
endef

$(foreach level,engine tile,$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
    $(eval $(call views_check,$(level),$(mode),$(corner))))))

views-check: $(views_checks)
	python3 scripts/views/compare.py $(VIEWS_CHECK) engine=$(VIEWS_ENGINE_SIGNOFF) tile=$(VIEWS_TILE_SIGNOFF) \
	    | tee $(VIEWS_CHECK)/summary.txt

# ============================================================ engine orientations
# The tile places one engine master at four orientations. The check reads
# the tile's database and fails unless every engine instance uses the one
# master of the hand-off abstract, at the floorplan's orientation.
views-engines: $(VIEWS_ENGINE)/ldpc_engine.lef
	@mkdir -p $(VIEWS_CHECK)
	ENGINES_DB=$(VIEWS_TILE_DB) ENGINES_LEF=$< \
	    $(VIEWS_OPENROAD) scripts/views/engine_instances.tcl 2>&1 | tee $(VIEWS_CHECK)/engines.txt | grep -v "^\[WARNING"

# A copy of the tile's database with u_engine2 turned to R0 must fail
views-engines-bad: $(VIEWS_ENGINE)/ldpc_engine.lef
	@mkdir -p $(VIEWS_CHECK)/bad
	SPOIL_IN=$(abspath $(VIEWS_TILE_DB)) SPOIL_OUT=$(abspath $(VIEWS_CHECK))/bad/tile.odb \
	    $(VIEWS_OPENROAD) flow/tile/spoil.tcl > $(VIEWS_CHECK)/bad/spoil.log 2>&1
	@if ENGINES_DB=$(VIEWS_CHECK)/bad/tile.odb ENGINES_LEF=$< \
	        $(VIEWS_OPENROAD) scripts/views/engine_instances.tcl > $(VIEWS_CHECK)/bad/engines.txt 2>&1; then \
	    echo "views-engines-bad: the check passed u_engine2 at R0"; exit 1; \
	fi
	@grep "^FAIL  u_engine2 orientation" $(VIEWS_CHECK)/bad/engines.txt
	@echo "views-engines-bad: the check failed as expected"

# ============================================================ engine port groups
# Flat slack through each group of engine pins, on the sign-off's netlists
# and parasitics of both levels, in mode func at SS and FF
VIEWS_FLAT_TILE   ?= $(VIEWS_TILE_SIGNOFF)
VIEWS_FLAT_ENGINE ?= $(VIEWS_ENGINE_SIGNOFF)

define views_ports
$(VIEWS_CHECK)/ports_func_$(1).tsv: scripts/views/port_slack.tcl constraints/tile_func.sdc
	@mkdir -p $$(@D)
	@PORTS_OUT=$$@ PORTS_SDC=constraints/tile_func.sdc \
	PORTS_TILE_NETLIST=$(VIEWS_FLAT_TILE)/layout/final.v PORTS_ENGINE_NETLIST=$(VIEWS_FLAT_ENGINE)/layout/final.v \
	PORTS_TILE_SPEF=$(VIEWS_FLAT_TILE)/parasitics/$(1).spef PORTS_ENGINE_SPEF=$(VIEWS_FLAT_ENGINE)/parasitics/$(1).spef \
	PORTS_LIBS="$(call views_cells,$(1)) $(VIEWS_SRAM_LIBS)" \
	    $(VIEWS_STA) scripts/views/port_slack.tcl > $$(@:.tsv=.log) 2>&1 || \
	    { tail -n 20 $$(@:.tsv=.log); exit 1; }
	@grep -q "^done" $$@
endef

$(foreach corner,SS FF,$(eval $(call views_ports,$(corner))))

views-port-slack: $(VIEWS_CHECK)/ports_func_SS.tsv $(VIEWS_CHECK)/ports_func_FF.tsv
	@paste $^ | awk -F'\t' '$$1 == "group" { printf "%-10s %-7s %-4s SS %8s   FF %8s   %s -> %s\n", $$2, $$3, $$4, $$5, $$12, $$6, $$7 }'

# ============================================================ checks of the check
# The check must fail on the project's own SDC, which sources the sign-off's
# script, and on a hand-off SDC whose port delays lack the clock arrival.
VIEWS_BAD = $(VIEWS_CHECK)/bad

views-check-bad: $(VIEWS_ENGINE)/ldpc_engine_func_slow.sdc $(VIEWS_ENGINE)/ldpc_engine.v $(call views_gated,slow)
	@rm -rf $(VIEWS_BAD)/sourced $(VIEWS_BAD)/latency
	@mkdir -p $(VIEWS_BAD)/sourced $(VIEWS_BAD)/latency
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEWS_WORK)/engine/ldpc_engine_func_slow.raw.sdc \
	    > $(VIEWS_BAD)/latency/engine_func_slow.sdc
	@for case in sourced latency; do \
	    sdc=$(VIEWS_BAD)/latency/engine_func_slow.sdc; \
	    [ $$case = sourced ] && sdc=constraints/engine_func.sdc; \
	    CHECK_DESIGN=ldpc_engine CHECK_NETLIST=$(VIEWS_ENGINE)/ldpc_engine.v \
	    CHECK_SPEF=$(VIEWS_ENGINE)/ldpc_engine_slow.spef CHECK_SDC=$$sdc \
	    CHECK_OUT=$(VIEWS_BAD)/$$case/engine_func_slow.tsv CHECK_LIBS="$(call views_timing,slow)" \
	        $(VIEWS_STA) scripts/views/check_sdc.tcl > $(VIEWS_BAD)/$$case/check.log 2>&1; \
	    if python3 scripts/views/compare.py $(VIEWS_BAD)/$$case engine=$(VIEWS_ENGINE_SIGNOFF) \
	            --only engine/func/slow > $(VIEWS_BAD)/$$case/summary.txt; then \
	        echo "views-check-bad: the check passed the $$case SDC"; exit 1; \
	    fi; \
	    grep "^FAIL" $(VIEWS_BAD)/$$case/summary.txt | cut -c 1-200; \
	done
	@grep -q "source in" $(VIEWS_BAD)/sourced/summary.txt
	@grep -q "largest difference [1-9]" $(VIEWS_BAD)/latency/summary.txt
	@echo "views-check-bad: the check failed as expected"
