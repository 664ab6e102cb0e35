# ----------------------------------------------------------------------------
# eco.mk                 Planted hold miss through the engine repair stage
# ----------------------------------------------------------------------------

# The repair stage runs on a copy of a routed engine with one scan-link hold
# buffer taken out, then the copy goes to GDS and through the routing and
# DRC checks. The source is what make signoff leaves, and it is left as it
# is.
ECO_DEMO_SOURCE     ?= build/engine
ECO_DEMO_PARASITICS ?= build/signoff/engine/parasitics
ECO_DEMO_BUILD      ?= build/eco_e13/demo
ECO_DEMO_CORES      ?= 2
ECO_DEMO_TOML        = $(dir $(ECO_DEMO_BUILD))engine_eco.toml
ECO_DEMO_OUT        ?= build/signoff/eco_e13

# Hold buffers are numbered afresh in every run, so the name belongs to the
# source run. On run E13, hold3280 is the only cell between
# u_cnu.backward_node[5].u_ecn.candidate_value[3] QN and u_cnu.out_parity SI.
ECO_DEMO_PLANT ?= hold3280

# Sign-off's own parasitics of the source run, one file a flow corner
ECO_DEMO_SPEF = $(abspath $(ECO_DEMO_BUILD))/spef

ECO_DEMO_MAKE = $(MAKE) --no-print-directory ENGINE_BUILD=$(ECO_DEMO_BUILD) \
                ENGINE_LATE_CORES=$(ECO_DEMO_CORES) \
                ENGINE_CTS_SDC=$(abspath $(ECO_DEMO_BUILD))/engine_func.sdc

.PHONY: eco-demo eco-demo-prepare eco-demo-run eco-demo-signoff eco-demo-bad

eco-demo:
	$(MAKE) --no-print-directory eco-demo-prepare
	$(MAKE) --no-print-directory eco-demo-run
	$(MAKE) --no-print-directory eco-demo-signoff

eco-demo-prepare:
	mkdir -p $(ECO_DEMO_BUILD)/spef $(ECO_DEMO_BUILD)/orfs/results/asap7/engine/base
	cp $(ECO_DEMO_SOURCE)/routed.odb $(ECO_DEMO_SOURCE)/routed.sdc $(ECO_DEMO_BUILD)/
	cp constraints/engine_func.sdc $(ECO_DEMO_BUILD)/engine_func.sdc
	cp $(ECO_DEMO_PARASITICS)/SS.spef $(ECO_DEMO_SPEF)/slow.spef
	cp $(ECO_DEMO_PARASITICS)/FF.spef $(ECO_DEMO_SPEF)/fast.spef

eco-demo-run:
	$(ECO_DEMO_MAKE) engine-eco-run ECO_PLANT_BUFFER=$(ECO_DEMO_PLANT) \
	    ECO_EDIT_TCL=$(CURDIR)/flow/scripts/eco_plant_hold.tcl ECO_SPEF_DIR=$(ECO_DEMO_SPEF)
	$(ECO_DEMO_MAKE) engine-final-run

# The trial configuration is sign-off's own with only [files] changed.
eco-demo-signoff:
	sed -e 's|^synth = .*|synth = "$(ECO_DEMO_SOURCE)/synth.v"|' \
	    -e 's|^odb   = .*|odb   = "$(ECO_DEMO_BUILD)/final.odb"|' \
	    -e 's|^gds   = .*|gds   = "$(ECO_DEMO_BUILD)/final.gds"|' \
	    signoff/engine.toml > $(ECO_DEMO_TOML)
	grep -q '"$(ECO_DEMO_BUILD)/final.odb"' $(ECO_DEMO_TOML)
	grep -q '"$(ECO_DEMO_BUILD)/final.gds"' $(ECO_DEMO_TOML)
	signoff run $(ECO_DEMO_TOML) --only routing,drc --out $(ECO_DEMO_OUT) -j $(ECO_DEMO_CORES)

# ============================================================ bad input
# The demonstration's router output, before its cleanup, must stop the
# stage when no cleanup round is allowed. It carries markers that the
# router did not count (four of one new net on run E14).
ECO_DEMO_RESULTS = $(abspath $(ECO_DEMO_BUILD))/orfs/results/asap7/engine/base
ECO_DEMO_BAD     = $(abspath $(ECO_DEMO_BUILD))/bad

eco-demo-bad:
	test -f $(ECO_DEMO_RESULTS)/5_eco_routed.odb
	rm -rf $(ECO_DEMO_BAD) && mkdir -p $(ECO_DEMO_BAD)
	@if env ECO_CLEANUP_STEP=rounds ECO_CLEANUP_ROUNDS=0 NUM_CORES=$(ECO_DEMO_CORES) \
	        ECO_CLEANUP_IN=$(ECO_DEMO_RESULTS)/5_eco_routed.odb \
	        ECO_CLEANUP_OUT=$(ECO_DEMO_BAD)/clean.odb ECO_CLEANUP_DIR=$(ECO_DEMO_BAD) \
	        openroad -no_splash -no_init -exit -threads 1 flow/scripts/eco_cleanup.tcl \
	        > $(ECO_DEMO_BAD)/cleanup.log 2>&1; then \
	    echo "eco-demo-bad: the router output passed the cleanup check"; exit 1; \
	fi
	@test ! -f $(ECO_DEMO_BAD)/clean.odb
	@grep "FLW-1343" $(ECO_DEMO_BAD)/cleanup.log || \
	    { echo "eco-demo-bad: the cleanup failed for another reason"; exit 1; }
	@grep "FLW-1337" $(ECO_DEMO_BAD)/cleanup.log
	@echo "eco-demo-bad: the repair stage stopped on its router output, as it must"
