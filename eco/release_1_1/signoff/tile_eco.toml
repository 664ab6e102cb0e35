# ===========================================================================
# tile_eco.toml : sign-off of the release 1.1 ECO on the tile
# ===========================================================================

include = "signoff/tile.limits.toml"
design  = "designs/tile_eco.json"
patience = 8

[files]
synth = "build/tile_eco/synth.v"
odb   = "build/tile_eco/final.odb"
gds   = "build/tile_eco/final.gds"

# ---------------------------------------------------------------------------
# Release 1.0 layout kept
# ---------------------------------------------------------------------------
# The ECO starts from release 1.0's routed tile. Every released cell keeps
# its place and every port its pin, and the clock tree keeps its cells and
# places. The new registers hang on leaves of their own clocks, which the
# clock tree check counts as new sinks.
[frozen]
start  = "build/tile/routed.odb"
keep   = ["placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
          "u_regs.failed_frames_q*", "u_regs.high_index_q*",
          "u_regs.u_cdc_status.snapshot_q[154]*", "u_regs.u_cdc_status.snapshot_q[155]*", "u_regs.u_cdc_status.snapshot_q[156]*", "u_regs.u_cdc_status.snapshot_q[157]*",
          "u_regs.u_cdc_status.snapshot_q[158]*", "u_regs.u_cdc_status.snapshot_q[159]*", "u_regs.u_cdc_status.snapshot_q[160]*", "u_regs.u_cdc_status.snapshot_q[161]*",
          "u_regs.u_cdc_status.snapshot_q[162]*", "u_regs.u_cdc_status.snapshot_q[163]*", "u_regs.u_cdc_status.snapshot_q[164]*", "u_regs.u_cdc_status.snapshot_q[165]*",
          "u_regs.u_cdc_status.snapshot_q[166]*", "u_regs.u_cdc_status.snapshot_q[167]*", "u_regs.u_cdc_status.snapshot_q[168]*", "u_regs.u_cdc_status.snapshot_q[169]*",
          "u_regs.u_cdc_status.snapshot_q[170]*", "u_regs.u_cdc_status.snapshot_q[171]*", "u_regs.u_cdc_status.snapshot_q[172]*", "u_regs.u_cdc_status.snapshot_q[173]*",
          "u_regs.u_cdc_status.snapshot_q[174]*", "u_regs.u_cdc_status.snapshot_q[175]*", "u_regs.u_cdc_status.snapshot_q[176]*", "u_regs.u_cdc_status.snapshot_q[177]*",
          "u_regs.u_cdc_status.snapshot_q[178]*", "u_regs.u_cdc_status.snapshot_q[179]*", "u_regs.u_cdc_status.snapshot_q[180]*", "u_regs.u_cdc_status.snapshot_q[181]*",
          "u_regs.u_cdc_status.snapshot_q[182]*", "u_regs.u_cdc_status.snapshot_q[183]*", "u_regs.u_cdc_status.snapshot_q[184]*", "u_regs.u_cdc_status.snapshot_q[185]*",
          "u_regs.u_cdc_status.snapshot_out[154]*", "u_regs.u_cdc_status.snapshot_out[155]*", "u_regs.u_cdc_status.snapshot_out[156]*", "u_regs.u_cdc_status.snapshot_out[157]*",
          "u_regs.u_cdc_status.snapshot_out[158]*", "u_regs.u_cdc_status.snapshot_out[159]*", "u_regs.u_cdc_status.snapshot_out[160]*", "u_regs.u_cdc_status.snapshot_out[161]*",
          "u_regs.u_cdc_status.snapshot_out[162]*", "u_regs.u_cdc_status.snapshot_out[163]*", "u_regs.u_cdc_status.snapshot_out[164]*", "u_regs.u_cdc_status.snapshot_out[165]*",
          "u_regs.u_cdc_status.snapshot_out[166]*", "u_regs.u_cdc_status.snapshot_out[167]*", "u_regs.u_cdc_status.snapshot_out[168]*", "u_regs.u_cdc_status.snapshot_out[169]*",
          "u_regs.u_cdc_status.snapshot_out[170]*", "u_regs.u_cdc_status.snapshot_out[171]*", "u_regs.u_cdc_status.snapshot_out[172]*", "u_regs.u_cdc_status.snapshot_out[173]*",
          "u_regs.u_cdc_status.snapshot_out[174]*", "u_regs.u_cdc_status.snapshot_out[175]*", "u_regs.u_cdc_status.snapshot_out[176]*", "u_regs.u_cdc_status.snapshot_out[177]*",
          "u_regs.u_cdc_status.snapshot_out[178]*", "u_regs.u_cdc_status.snapshot_out[179]*", "u_regs.u_cdc_status.snapshot_out[180]*", "u_regs.u_cdc_status.snapshot_out[181]*",
          "u_regs.u_cdc_status.snapshot_out[182]*", "u_regs.u_cdc_status.snapshot_out[183]*", "u_regs.u_cdc_status.snapshot_out[184]*", "u_regs.u_cdc_status.snapshot_out[185]*",
]
reason = "the 97 new registers of FAILED_FRAMES (counter, snapshot word, hclk copy, index bit) are new sinks on leaves of their own clocks"

# ---------------------------------------------------------------------------
# ECO targets
# ---------------------------------------------------------------------------
# The change was estimated at about 300 cells: 97 flip-flops (the counter,
# its snapshot word, its hclk copy and one index bit), an incrementer, a
# zero test, one more read-mux input and the decode of 0x020, with buffers.
# No released cell may move.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 600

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
# hresetn is released in step with hclk and arrives 400 ps after it. Scan
# ports sit on the south edge and take that edge's 445 ps. Every input is
# driven through a BUFx4 and every output loads 5 fF, as at the engine.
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
# The committed text views of release 1.1 equal the ones that make writes
# from the ECO's final database.
[[rebuilt]]
committed = "views/tile_eco/*.lef"
built     = "build/views_eco/tile/*.lef"

[[rebuilt]]
committed = "views/tile_eco/*.lib"
built     = "build/views_eco/tile/*.lib"

[[rebuilt]]
committed = "views/tile_eco/*.sdc"
built     = "build/views_eco/tile/*.sdc"
