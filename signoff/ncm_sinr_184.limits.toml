kind = "block"
kit = "ihp-sg13g2"
cells = 200000

[limits]
ir_drop_pct = 3.0

[power]
corner = "slow_1p08V_125C"
from_ns = 0.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 5.425
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 10.850
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "re_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "irq_done"
modes = ["func"]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_occasion_cycles"
max = 56700

[[goal]]
figure = "macro_area_um2"
min = 1000000

[[goal]]
figure = "die_area_um2"
max = 5022975

# Speed grade: clk at 184.32 MHz (6 x 30.72 MHz) and axi_clk at half of it,
# with the port budgets of every revision, which are the neighbors' own paths.
# Over the whole workload run the block spends at most 10% more energy than
# the low-power revision (46,893 nJ), and an occasion takes at most 5% more
# cycles than the 38,606 of every earlier revision.
[[goal]]
figure = "workload_energy_nj"
max = 51500

[[goal]]
figure = "bench_occasion_cycles"
max = 40536

[[goal]]
figure = "power_mw"

[[goal]]
figure = "workload_ns"
