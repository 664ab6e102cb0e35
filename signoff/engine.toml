# ===========================================================================
# engine.toml : sign-off configuration of the engine partition
# ===========================================================================

include = "signoff/engine.limits.toml"
design  = "designs/engine.json"
patience = 4

[files]
synth = "build/engine/synth.v"
odb   = "build/engine/final.odb"
gds   = "build/engine/final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/engine_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets of the engine, the project's own
# ---------------------------------------------------------------------------
# The outside gets 55% of the period on every input and output.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.4888]
output_ns = [0.0, 0.4888]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"
