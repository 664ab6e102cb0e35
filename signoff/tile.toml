# ===========================================================================
# tile.toml : sign-off configuration of the decoder tile
# ===========================================================================

include = "signoff/tile.limits.toml"
design  = "designs/tile.json"
patience = 8

[files]
synth = "build/tile/synth.v"
odb   = "build/tile/final.odb"
gds   = "build/tile/final.gds"

# ---------------------------------------------------------------------------
# Macros and the hardened engine
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "ldpc_engine"
lef  = "build/engine/views/ldpc_engine.lef"
gds  = "build/engine/final.gds"
lib  = { slow = "build/engine/views/ldpc_engine_slow.lib", fast = "build/engine/views/ldpc_engine_fast.lib", typical = "build/engine/views/ldpc_engine_typical.lib" }

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tile_shift.sdc"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"
