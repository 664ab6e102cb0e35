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
# The outside gets 55% of the period on every input and output, in both
# modes. Ports are driven by the spine's station flops through a BUFx4 and
# load a station input, taken as 5 fF with its wire.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.4888]
output_ns = [0.0, 0.4888]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.75]
output_ns = [0.0, 2.75]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The committed text views equal the ones that make views writes from the
# final database of the run being judged.
[[rebuilt]]
committed = "views/engine/*.lef"
built     = "build/views/engine/*.lef"

[[rebuilt]]
committed = "views/engine/*.lib"
built     = "build/views/engine/*.lib"

[[rebuilt]]
committed = "views/engine/*.sdc"
built     = "build/views/engine/*.sdc"

# ---------------------------------------------------------------------------
# Goals of the area and power recovery (release 1.2)
# ---------------------------------------------------------------------------
# The project's own targets against runs E14 and T11. Power without the
# macros leaves out the specification's SRAM estimate and the models'
# clock-pin energy, which no change of the logic can reach. Hold-buffer
# and SLVT bounds are checked by the baseline step of make signoff.
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 18.2

[[goal]]
figure = "power_mw"
max    = 51.24

[[goal]]
figure = "cell_area_um2"
max    = 6620

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.015

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.015

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.003

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.003
