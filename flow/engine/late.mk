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

# ============================================================ timing repair
# Hold inside the engine reads a few ps worse in flat tile timing than in
# the engine alone, so repair keeps that much in hand.
export HOLD_SLACK_MARGIN = 15
# The routed-database repair keeps a little setup in hand for sign-off's
# own extraction.
export ECO_SETUP_MARGIN  = 3

# ============================================================ final
export POST_FINAL_REPORT_TCL = $(ENGINE_FLOW)/final_report.tcl
