# BiFPN neck engine: the specification's limits for the block bifpn_neck.
kind = "block"
kit = "ihp-sg13g2"
cells = 200000

[limits]
# 2% static drop at 1.25 times peak power is 1.6% at the measured peak
ir_drop_pct = 1.6

[power]
mode = "func"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks
[[timing.clock]]
name = "clk_core"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_reg"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]
optional = true

# Ports
[[timing.port]]
name = "fin_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "wgt_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fout_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput: one layer, from the workload run's FIGURE layer_cycles
[[goal]]
figure = "bench_layer_cycles"
max = 230000
