kind = "block"
kit = "ihp-sg13g2"
cells = 42000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.68

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hout_*"
modes = ["func", "mbist"]
period_ns = 34.72
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "fea_clk"
modes = ["func", "mbist"]
period_ns = 208.33
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "feb_clk"
modes = ["func", "mbist"]
period_ns = 208.33
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hin_clk"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "fea_data*"
modes = ["func", "mbist"]
input_ns = [2.0, 94.0]

[[timing.port]]
name = "fea_frame"
modes = ["func", "mbist"]
input_ns = [2.0, 94.0]

[[timing.port]]
name = "feb_data*"
modes = ["func", "mbist"]
input_ns = [2.0, 94.0]

[[timing.port]]
name = "feb_frame"
modes = ["func", "mbist"]
input_ns = [2.0, 94.0]

[[timing.port]]
name = "hin_data*"
modes = ["func", "mbist"]
input_ns = [2.0, 20.0]

[[timing.port]]
name = "hin_valid"
modes = ["func", "mbist"]
input_ns = [2.0, 20.0]

[[timing.port]]
name = "hout_data*"
modes = ["func", "mbist"]
output_ns = [0.0, 15.0]
load_ff = 10000

[[timing.port]]
name = "hout_valid"
modes = ["func", "mbist"]
output_ns = [0.0, 15.0]
load_ff = 10000

[[timing.port]]
name = "tx_gate"
modes = ["func", "mbist"]
output_ns = [0.0, 5.36]
load_ff = 10000

[[timing.port]]
name = "tr_switch"
modes = ["func", "mbist"]
output_ns = [0.0, 5.36]
load_ff = 10000

[[timing.port]]
name = "status"
modes = ["func", "mbist"]
output_ns = [0.0, 5.36]
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000

[[goal]]
figure = "bench_max_instant_cycles"
max = 768

[[goal]]
figure = "bench_max_fit_cycles"
max = 20000

[[goal]]
figure = "bench_max_bist_cycles"
max = 16000

# Outline fixed at RTL freeze: 56% flat utilization gives a core of
# 2,074.56 x 1,765.26 um inside a die of 2,815.20 x 2,506.14 um.
[[goal]]
figure = "die_area_um2"
max = 7056000
