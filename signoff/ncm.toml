include = "signoff/ncm.limits.toml"
design = "design.json"

# The AXI clock is the core clock divided by two at the modem's clock
# controller, with rising edges aligned at the pins, so every path between
# them is timed as a single-cycle path.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/ncm.v"
def = "build/flow/results/ihp-sg13g2/ncm/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/ncm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
