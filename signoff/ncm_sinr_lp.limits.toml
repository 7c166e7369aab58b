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
period_ns = 6.510
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 13.020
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

# Low-power revision: the slow corner's power over the whole workload run is
# at least 15% below the final revision's 211.5 mW. The run may take no longer
# than the metal revision's (272.6 us) and the occasion no more cycles than
# now, so that the energy of an occasion falls by the same share and idle
# time can't dilute the mean. The workload's energy is recorded.
[[goal]]
figure = "power_mw"
max = 180.0

[[goal]]
figure = "workload_ns"
max = 273000

[[goal]]
figure = "bench_occasion_cycles"
max = 38606

[[goal]]
figure = "workload_energy_nj"
