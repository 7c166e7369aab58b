# Chaozhou-NCM scan shift mode

# Both clock pins carry the 20 MHz scan clock
set clk_period 50.0
set axi_clk_period 50.0

# Hold shift on, clock gates open and the resets straight from their pins
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/ncm.sdc
