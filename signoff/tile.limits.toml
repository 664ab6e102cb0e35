kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "tx_in*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "tx_out*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[goal]]
figure = "bench_coded_bits_per_kcycle"
min = 2000

# Tile outline: near square around four engines with channels of at most
# 10 um (routed outline at the RTL freeze: 357.48 x 357.48 um).
[[goal]]
figure = "die_area_um2"
max = 128000
