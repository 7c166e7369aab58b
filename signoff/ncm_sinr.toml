include = "signoff/ncm_sinr.limits.toml"
design = "eco/design.json"

# The kit's extra DRC rule sets run flat on one thread; on this 5 mm2 die
# the first of them ran for over 134 minutes in run R03, close to the
# deck's own time-out, so every time-out is tripled.
patience = 3

# The AXI clock is the core clock divided by two at the modem's clock
# controller, with rising edges within 0.2 ns of each other at the pins, so
# every path between them is timed as a single-cycle path with that skew as
# inter-clock uncertainty.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/ncm_sinr/synth/ncm.v"
def = "build/flow/results/ihp-sg13g2/ncm/ncm_sinr/6_final.def"
gds = "build/flow/results/ihp-sg13g2/ncm/ncm_sinr/6_final.gds"

# The final revision is implemented again on the base revision's floorplan:
# its ports, pins and outline must be the base's.
[frozen]
start = "build/flow/results/ihp-sg13g2/ncm/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the outline, pins, macro placement and power grid are frozen at the base revision's sign-off"

# The SINR change was planned at about 8,000 cells. Both counts come from
# sign-off: 143,100 is the base revision's synth_cells in run R13, which
# holds the same repairs of release 1.3 as this revision.
[[goal]]
figure = "sinr_change_cells"
value = "synth_cells - 143100"
max = 8000

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The macros' timing views come from the kit's SRAM library. The flow
# platform's copy of the 64x64 view sets a read-data capacitance limit a
# thousand times lower, which no load meets.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis, on the floorplan"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "scan test bypasses the reset synchronizers, so the tester drives each domain's reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "reset pins, taken into their domains by two flip-flops that assert and release on clock edges"

# Scan ports take a fifth of the period on each side in both modes, which
# leaves the tester and the chip's scan routing four fifths.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.302]
output_ns = [0.0, 1.302]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# In shift mode the functional ports keep the budgets of mode func.
[[timing.port]]
name = "re_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "irq_done"
modes = ["shift"]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_2"
load_ff = 20

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the axi_clk and the clk segment of scan chain 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb[3]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the register map ignores address bits 1 and 0, and no writable field lies above bit 19"
