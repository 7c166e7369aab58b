# Chaozhou-NCM functional mode

# Keep scan shift off and the reset synchronizers in use, as in operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/ncm.sdc
