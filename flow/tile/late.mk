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

# Sign-off limits clock-pin slew to 60 ps at the typical corner, which binds
# before the SDC's 80 ps at SS. On run T13 the worst clock pin read 1.22
# times its SS estimate when extracted at TT (a 72 um leaf, 57.7 ps
# estimated, 69.0 ps at TT), so the tree's drivers are sized and split
# until the estimate reads at most 50 ps.
export CLOCK_SLEW_TARGET = 50

# ============================================================ timing repair
# Fast-corner hold of the tile lost at most 13.2 ps between global route
# and extraction on run T3 (runs/hold.rst), and the tile has no repair on
# extracted parasitics, so repair keeps 14 ps in hand.
export HOLD_SLACK_MARGIN = 14
# The tile must keep +25 ps of setup at sign-off, which read 9.5 ps above
# the global-route estimate on run T11. Hold repair spends setup down to
# this margin, and a delay cell on a port input can take 13 ps of it, so
# both repairs keep 20 ps in hand.
export SETUP_SLACK_MARGIN = 20
# Setup repair took out the repeaters that repair_design had put on the
# long scan inputs to the engines (six on run T12), which left them at up
# to 181 ps against the engine view's 60 ps input limit, and no later step
# checks slew. Buffers stay where repair_design put them.
export SKIP_BUFFER_REMOVAL = 1

# ============================================================ routing
export PRE_GLOBAL_ROUTE_TCL  = $(TILE_FLOW)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(SHARED_FLOW)/hold_tally.tcl

# ============================================================ finish
# The stock report's drop analysis runs before the SPEF is read for each
# corner, which inflated the flops' power six times on run T3, and the
# engine views carry no power (runs/power_grid.rst). final_report.tcl runs
# the analysis instead, each engine drawing run E7's sign-off figure.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export TILE_DROP_NETS    = VDD 0.70 VSS 0.0
export ENGINE_POWER_MW   = 51.5
export PRE_FINAL_REPORT_TCL  = $(TILE_FLOW)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(TILE_FLOW)/final_report.tcl
export ADDITIONAL_GDS        = $(ENGINE_GDS)
# The SRAM views inside the engine have no layout.
export GDS_ALLOW_EMPTY       = fake.*
