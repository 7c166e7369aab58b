# After the clock tree

source $::env(NCM_ROOT)/flow/clock_balance.tcl

# Macro clock gates on branches of their own, where a revision asks for it
# Each macro's clock gate is taken off its leaf and fed by a branch of its
# own from a net of the tree that arrives early enough, so that the macro
# clock leads the read registers without a cell of delay on any flip-flop's
# branch. Leads are read without derates, as the clock report reads them.
set lead_gates {}
if {[info exists ::env(NCM_MACRO_LEAD_TARGET)]} {
  source $::env(NCM_ROOT)/flow/macro_lead.tcl
  set lead_target $::env(NCM_MACRO_LEAD_TARGET)
  set lead_trim_cell $::env(NCM_MACRO_LEAD_TRIM_CELL)
  set lead_step $::env(NCM_MACRO_LEAD_STEP)
  set lead_sizes $::env(NCM_MACRO_LEAD_SIZES)
  ncm_derates_off
  estimate_parasitics -placement
  set lead_gates [ncm_macro_gates]
  puts [format "lead: %d macros on %d clock gates, target %.2f ns" \
    [llength [concat {*}[dict values $lead_gates]]] [dict size $lead_gates] $lead_target]

  # Arrival each gate needs, from the tree as built
  set lead_block [ord::get_db_block]
  set lead_wanted {}
  dict for {gate entries} $lead_gates {
    dict set lead_wanted $gate [expr {[ncm_arrival [[$lead_block findInst $gate] findITerm CLK]] \
      + [ncm_lead_error $entries $lead_target] - $::env(NCM_MACRO_LEAD_MARGIN)}]
  }

  # Branch each gate from the tap that reaches it in time
  # Later gates may tap the branches built before them.
  dict for {gate entries} $lead_gates {
    estimate_parasitics -placement
    set tap [ncm_pick_tap [ncm_taps clk $::env(NCM_MACRO_LEAD_TAP_STRENGTH)] $gate [dict get $lead_wanted $gate] \
      $::env(NCM_MACRO_LEAD_HAUL_CELL) $::env(NCM_MACRO_LEAD_STAGE_DELAY) $::env(NCM_MACRO_LEAD_SPACING) \
      $::env(NCM_MACRO_LEAD_REACH) $::env(NCM_MACRO_LEAD_TAP_BRANCHES) $::env(NCM_MACRO_LEAD_FANOUT)]
    ncm_build_branch $gate $tap $::env(NCM_MACRO_LEAD_TAP_CELL) $::env(NCM_MACRO_LEAD_HAUL_CELL)
  }
  global_connect

  # Trim, legalize and trim again
  ncm_trim_branches $lead_gates $lead_target $lead_trim_cell $lead_step $lead_sizes {estimate_parasitics -placement}
  detailed_placement
  ncm_trim_branches $lead_gates $lead_target $lead_trim_cell $lead_step $lead_sizes {estimate_parasitics -placement}
  global_connect
  ncm_lead_report $lead_gates $lead_target $::env(NCM_MACRO_LEAD_TOLERANCE)
  ncm_lead_touch $lead_gates 0
  ncm_derates_on $::env(NCM_SDC)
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

# Macro branches trimmed again on the placement with spares
if {[dict size $lead_gates]} {
  ncm_derates_off
  ncm_lead_touch $lead_gates 1
  ncm_trim_branches $lead_gates $lead_target $lead_trim_cell $lead_step $lead_sizes {estimate_parasitics -placement}
  ncm_lead_report $lead_gates $lead_target $::env(NCM_MACRO_LEAD_TOLERANCE)
  ncm_lead_touch $lead_gates 0
  ncm_derates_on $::env(NCM_SDC)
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

# Macro leads as the stage leaves them
if {[dict size $lead_gates]} {
  ncm_derates_off
  estimate_parasitics -placement
  ncm_lead_report $lead_gates $lead_target $::env(NCM_MACRO_LEAD_TOLERANCE)
  ncm_derates_on $::env(NCM_SDC)
  estimate_parasitics -placement
}
