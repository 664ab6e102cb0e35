# ----------------------------------------------------------------------------
# config.mk              ORFS settings of the decoder tile
# ----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_FLOW    := $(PROJECT_ROOT)/flow/tile
SHARED_FLOW  := $(PROJECT_ROOT)/flow/scripts
TILE_VIEWS   ?= $(PROJECT_ROOT)/build/tile/views

export DESIGN_NAME     = ldpc_tile
export DESIGN_NICKNAME = tile
export PLATFORM        = asap7

# ============================================================ sources
TILE_RTL ?= $(filter-out %/ldpc_engine.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

export VERILOG_FILES = $(TILE_RTL)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/tile_func.sdc

# ============================================================ hardened engine
# The engine's Liberty view stands in for its top module in synthesis. The
# SRAM views are listed too, because the engine's wrapper files name them.
export ADDITIONAL_LEFS = $(TILE_VIEWS)/ldpc_engine.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/ldpc_engine_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# ============================================================ synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

# ============================================================ design rules
# The engine's sign-off extraction read slews up to 3% above the flow's
# estimate, so repair keeps 10% in hand here too.
export SLEW_MARGIN = 10
export CAP_MARGIN  = 10

# ============================================================ timing corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/ldpc_engine_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/ldpc_engine_fast.lib

# ============================================================ floorplan
# Die and core follow from the engine outline (outline.tcl).
export DIE_AREA          = $(shell tclsh $(TILE_FLOW)/outline.tcl die  $(TILE_VIEWS)/ldpc_engine.lef)
export CORE_AREA         = $(shell tclsh $(TILE_FLOW)/outline.tcl core $(TILE_VIEWS)/ldpc_engine.lef)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export FOOTPRINT_TCL       = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(SHARED_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TILE_FLOW)/macros.tcl
# Rows stop 1.08 um short of an engine's spine edge. The vertical halo
# clears the channels of rows, so they carry wires only.
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 4.32
export PDN_TCL             = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(SHARED_FLOW)/supply_check.tcl

# ============================================================ placement
export PLACE_DENSITY         = 0.55
export PRE_GLOBAL_PLACE_TCL  = $(TILE_FLOW)/preplace.tcl
export POST_GLOBAL_PLACE_TCL = $(SHARED_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(TILE_FLOW)/release.tcl

# Chains 0 to 15 run inside the engines. The spine holds the last four,
# three on clk and the last on hclk.
export SCAN_IN_PORTS     = scan_in[16] scan_in[17] scan_in[18] scan_in[19]
export SCAN_OUT_PORTS    = scan_out[16] scan_out[17] scan_out[18] scan_out[19]
export SCAN_CHAIN_CLOCKS = clk clk clk hclk
export SCAN_ENABLE       = scan_en
export SCAN_PORT_BUFFER  = BUFx2_ASAP7_75t_L
# The resizer leaves scan_en alone while case analysis holds it at 0, so
# without its own tree the enable stays one net of 6,470 pins.
export SCAN_TREE_BUFFERS = BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export SCAN_STATIC_PORTS = test_mode

include $(TILE_FLOW)/late.mk
