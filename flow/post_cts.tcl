# After the clock tree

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
