# ----------------------------------------------------------------------------
# config.mk              ORFS settings of the engine partition
# ----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ENGINE_FLOW  := $(PROJECT_ROOT)/flow/engine
SHARED_FLOW  := $(PROJECT_ROOT)/flow/scripts

export DESIGN_NAME     = ldpc_engine
export DESIGN_NICKNAME = engine
export PLATFORM        = asap7

# ============================================================ sources
export VERILOG_FILES = $(ENGINE_RTL)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/engine_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# ============================================================ synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_CANONICALIZE_TCL = $(SHARED_FLOW)/synth_memories.tcl

# ============================================================ design rules
# Sign-off's extraction read slews up to 3% above the flow's estimate on
# run E8 (0.330 ns on a placement buffer's net, against 0.320), so repair
# keeps 10% in hand.
export SLEW_MARGIN = 10
export CAP_MARGIN  = 10

# ============================================================ timing corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================ floorplan
# The bank column (two 84 um macros) sets the height. The width, in steps
# of 1.728 um, brings the routed engine toward the specification's 52%:
# run E9 filled 49.2% of a core 3.456 um wider. Run E10, at 127.872 um,
# filled 51.4% but failed the sign-off in five checks (runs/closure.rst).
export DIE_AREA          = 0 0 129.6 172.8
export CORE_AREA         = 1.08 1.08 128.52 171.72
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export FOOTPRINT_TCL       = $(ENGINE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(SHARED_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(ENGINE_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(SHARED_FLOW)/supply_check.tcl

# ============================================================ placement
export PLACE_DENSITY         = 0.50
export POST_GLOBAL_PLACE_TCL = $(SHARED_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(SHARED_FLOW)/global_connect.tcl

export SCAN_IN_PORTS     = scan_in[0] scan_in[1] scan_in[2] scan_in[3]
export SCAN_OUT_PORTS    = scan_out[0] scan_out[1] scan_out[2] scan_out[3]
export SCAN_ENABLE       = scan_en
export SCAN_PORT_BUFFER  = BUFx2_ASAP7_75t_L
export SCAN_TREE_BUFFERS = BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
# test_mode is held by case analysis in both modes, so the resizer leaves
# its net alone. On run E15 the one net read 561 ps at the SE pins of the
# clock gates, against 320 ps.
export SCAN_STATIC_PORTS = test_mode

include $(ENGINE_FLOW)/late.mk
