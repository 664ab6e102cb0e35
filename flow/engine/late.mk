# ----------------------------------------------------------------------------
# late.mk                ORFS settings of the engine from clock tree on
# ----------------------------------------------------------------------------

# Kept apart from config.mk, so that a change here reruns only the stages
# from the clock tree on.

# ============================================================ clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(ENGINE_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(ENGINE_FLOW)/cts_post.tcl
export ENGINE_CTS_SDC         = $(PROJECT_ROOT)/constraints/engine_func.sdc
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L

# The tree builder's dummy loads (486 inverters and buffers on run E14,
# 71.6 um2, a third of them SLVT) only even out the loads of its own H-tree
# and toggle on every edge. The tree is balanced after it is built instead.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
                  -buf_list {$(CTS_BUF_LIST)}

# SRAM clocks are tapped this far (ps, at SS) ahead of the mean register
# arrival. Their write inputs hold 50 ps after the edge, while their input
# setup kept more than 150 ps at SS with the SRAMs tapped 40 ps ahead.
export TAP_SRAM_LEAD = 80

# The SDC limits clock-path transition to 80 ps. The tree's drivers are
# sized and split until the estimate reads at most 64 ps, which leaves
# 20% for extraction.
export CLOCK_SLEW_TARGET = 64

# ============================================================ timing repair
# Estimated wire RC is fitted to run E7's extraction. After the fit, hold at
# FF still reads up to 9.4 ps better at global route than extracted
# (99.9th percentile, runs/hold.rst), and the routed-database repair takes
# the rest.
export HOLD_SLACK_MARGIN    = 10
# The engine must keep +15 ps of setup at sign-off, which read 2.6 ps above
# the global-route estimate on run E14, so repair keeps 15 ps in hand.
export SETUP_SLACK_MARGIN = 15
export PRE_GLOBAL_ROUTE_TCL  = $(SHARED_FLOW)/calibrated_rc.tcl
export POST_GLOBAL_ROUTE_TCL = $(SHARED_FLOW)/hold_tally.tcl
# The routed-database repair keeps a little setup in hand for sign-off's
# own extraction.
export ECO_SETUP_MARGIN  = 3

# ============================================================ final
export POST_FINAL_REPORT_TCL = $(ENGINE_FLOW)/final_report.tcl
