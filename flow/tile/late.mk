# ----------------------------------------------------------------------------
# late.mk                ORFS settings of the tile from clock tree on
# ----------------------------------------------------------------------------

# Kept apart from config.mk, so that a change here reruns only the stages
# from the clock tree on.

# ============================================================ clock tree
# The trunk and the tap nets are built in cts_pre.tcl, which also hands the
# tree builder its list of nets (CTS_ARGS).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TILE_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(TILE_FLOW)/cts_post.tcl
export TILE_CTS_SDC           = $(PROJECT_ROOT)/constraints/tile_func.sdc
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L

# ============================================================ timing repair
# Fast-corner hold of the tile lost at most 13.2 ps between global route
# and extraction on run T3 (runs/hold.rst), and the tile has no repair on
# extracted parasitics, so repair keeps 14 ps in hand.
export HOLD_SLACK_MARGIN = 14

# ============================================================ finish
export PRE_FINAL_REPORT_TCL  = $(TILE_FLOW)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(TILE_FLOW)/final_report.tcl
export ADDITIONAL_GDS        = $(ENGINE_GDS)
# The SRAM views inside the engine have no layout.
export GDS_ALLOW_EMPTY       = fake.*
