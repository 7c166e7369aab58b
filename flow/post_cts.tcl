# After the clock tree

source $::env(NCM_ROOT)/flow/clock_balance.tcl

# Clock pins in step
# The chip drives both clock pins from one balanced point, so the AXI clock,
# whose tree is far shallower, is delayed at its pin to the core clock's
# mean insertion. The chain is trimmed again on the routed wires.
ncm_balance_root clk axi_clk $::env(NCM_CLOCK_CHAIN_CELL) $::env(NCM_CLOCK_CHAIN_SIZES) {estimate_parasitics -placement}

# Port budgets from the built tree
# The constraints count port delays from the registers' mean clock arrival,
# which exists only now; read them again before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(NCM_SDC)
estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
