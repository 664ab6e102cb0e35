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
lef  = "build/tile/views/ldpc_engine.lef"
gds  = "build/engine/final.gds"
lib  = { slow = "build/tile/views/ldpc_engine_slow.lib", fast = "build/tile/views/ldpc_engine_fast.lib", typical = "build/tile/views/ldpc_engine_typical.lib" }

# ---------------------------------------------------------------------------
# Drain timing bench
# ---------------------------------------------------------------------------
# The tile bench of designs/tile.json has its twelve runs, so the window's
# step timing at a frame's end is judged by a second bench of the same top.
# It counts in coverage and mutants. make drain-bench runs it alone.
[[extra_bench]]
top       = "ldpc_drain_tb"
files     = ["tb/ldpc_drain_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=silence", "+test=late_frame", "+test=late_after_wait"]

# ---------------------------------------------------------------------------
# Inputs the logic does not read
# ---------------------------------------------------------------------------
# CONTROL is the only writable register and holds bits 7:0. ahb_trans[1]
# alone tells a transfer (NONSEQ, SEQ) from IDLE and BUSY, since the slave
# treats NONSEQ and SEQ alike.
[[allow]]
what   = "unread_input"
names  = [
          "ahb_trans[0]", "ahb_wdata[8]", "ahb_wdata[9]", "ahb_wdata[10]", "ahb_wdata[11]", "ahb_wdata[12]",
          "ahb_wdata[13]", "ahb_wdata[14]", "ahb_wdata[15]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]",
          "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]",
          "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]",
          "ahb_wdata[31]",
]
reason = "CONTROL is the only writable register and holds bits 7:0; ahb_trans[1] alone separates NONSEQ and SEQ from IDLE and BUSY"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
# The decoder reset is synchronized to clk; mode shift bypasses that
# synchronizer, so the entry binds in mode func.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.first_q"]
modes  = ["func"]
reason = "asynchronous decoder reset into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_regs.u_fabric_reset_sync.first_q"]
modes  = ["func"]
reason = "fabric reset into the clk domain through two stages, so the handshakes restart when either side leaves reset"

[[crossing]]
scheme = "synchroniser"
from   = ["engine_rst_n"]
to     = ["u_regs.u_decoder_reset_sync.first_q"]
reason = "decoder reset into the hclk domain through two stages, so the handshakes restart when either side leaves reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_cdc_config.request_q", "u_regs.u_cdc_config.acknowledge_q",
          "u_regs.u_cdc_status.request_q", "u_regs.u_cdc_status.acknowledge_q"]
reason = "request and acknowledge of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_cdc_config.word_q", "u_regs.u_cdc_status.snapshot_q"]
reason = "held words, loaded on the far side only once the synchronized request arrives"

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
# Ports the specification gives no budget
# ---------------------------------------------------------------------------
# hresetn is released in step with hclk and arrives 400 ps after it. The
# scan ports of chains 0 to 3 and 12 to 15, which run through the northern
# engines, sit on the north edge, and the other scan ports on the south.
# All of them take the 445 ps of the decoded output. Every input is driven
# through a BUFx4 and every output loads 5 fF, as at the engine.
[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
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
committed = "views/tile/*.lef"
built     = "build/views/tile/*.lef"

[[rebuilt]]
committed = "views/tile/*.lib"
built     = "build/views/tile/*.lib"

[[rebuilt]]
committed = "views/tile/*.sdc"
built     = "build/views/tile/*.sdc"

# ---------------------------------------------------------------------------
# Goals of the area and power recovery (release 1.2)
# ---------------------------------------------------------------------------
# The project's own targets against runs E14 and T11. The macros of the top
# are the four engines, so power without them is the top's own logic.
# Hold-buffer and SLVT bounds are checked by the baseline step of make
# signoff.
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 18.4

[[goal]]
figure = "power_mw"
max    = 225.42

[[goal]]
figure = "cell_area_um2"
max    = 4100

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.025

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.025

[[goal]]
figure = "hold_slack_ns"
min    = 0.004
