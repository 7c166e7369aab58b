# After the clock tree

source $::env(NCM_ROOT)/flow/clock_balance.tcl

# Macro clock gates higher in the tree, where a revision asks for it
if {[info exists ::env(NCM_MACRO_LEAD_TARGET)]} {
  source $::env(NCM_ROOT)/flow/macro_lead.tcl
}

# Spare cells, on the placement that the tree was built for
# The tree builder treats fixed cells as obstructions and reacts to every
# cell that they push aside, so spares placed before it moved the top of the
# tree and made it 0.5 ns later. Built now, they only move the cells under
# their clusters, which the placer legalizes here.
if {[info exists ::env(NCM_SPARES)] && $::env(NCM_SPARES)} {
  source $::env(NCM_ROOT)/flow/spares.tcl
  detailed_placement
  estimate_parasitics -placement
}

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
