# After detailed routing

source $::env(NCM_ROOT)/flow/clock_balance.tcl

# Clock pins in step on extracted wires
# Estimates of the core tree's wires, at placement and at global routing
# alike, miss their extracted delay by up to a quarter of a nanosecond, so
# the chain is trimmed once more here and its changes routed.
# With NCM_CLOCK_TRIM_CAP_SCALE the wires are extracted at the slow corner's
# capacitance instead, where the core tree's wires weigh more against the
# chain's cells than at the nominal one.
define_process_corner -ext_model_index 0 X
if {[info exists ::env(NCM_CLOCK_TRIM_CAP_SCALE)]} {
  source $::env(NCM_ROOT)/flow/scaled_rules.tcl
  set trim_rules $::env(OBJECTS_DIR)/clock_trim.rules
  ncm_scaled_rules $::env(RCX_RULES) $::env(NCM_CLOCK_TRIM_CAP_SCALE) $trim_rules
  extract_parasitics -ext_model_file $trim_rules -for_timing
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}
global_route -start_incremental

# Early leaves sized down, where a revision asks for it
if {[info exists ::env(NCM_CLOCK_LEAF_EARLY)]} {
  source $::env(NCM_ROOT)/flow/macro_lead.tcl
  ncm_derates_off
  ncm_trim_early_leaves clk $::env(NCM_CLOCK_LEAF_EARLY) $::env(NCM_CLOCK_LEAF_SIZES)
  ncm_derates_on $::env(NCM_SDC)
}

ncm_balance_root clk axi_clk $::env(NCM_CLOCK_CHAIN_CELL) $::env(NCM_CLOCK_CHAIN_SIZES) {}
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args

# Macro branches trimmed on extracted wires, where a revision builds them
# The lead is judged at the slow corner, whose wires carry the nominal
# capacitance times NCM_MACRO_LEAD_CAP_SCALE, so the routed layout is
# extracted once more with it before the trim, and the changes are routed.
if {[info exists ::env(NCM_MACRO_LEAD_TARGET)]} {
  source $::env(NCM_ROOT)/flow/macro_lead.tcl
  source $::env(NCM_ROOT)/flow/scaled_rules.tcl
  set lead_rules $::env(OBJECTS_DIR)/macro_lead.rules
  set lead_spef $::env(OBJECTS_DIR)/macro_lead.spef
  ncm_scaled_rules $::env(RCX_RULES) $::env(NCM_MACRO_LEAD_CAP_SCALE) $lead_rules
  extract_parasitics -ext_model_file $lead_rules
  write_spef $lead_spef
  read_spef $lead_spef
  global_route -start_incremental
  ncm_derates_off
  set lead_gates [ncm_macro_gates]
  ncm_lead_touch $lead_gates 1
  ncm_trim_branches $lead_gates $::env(NCM_MACRO_LEAD_TARGET) $::env(NCM_MACRO_LEAD_TRIM_CELL) \
    $::env(NCM_MACRO_LEAD_STEP) $::env(NCM_MACRO_LEAD_SIZES) {}
  ncm_lead_report $lead_gates $::env(NCM_MACRO_LEAD_TARGET) $::env(NCM_MACRO_LEAD_TOLERANCE)
  ncm_lead_touch $lead_gates 0
  ncm_derates_on $::env(NCM_SDC)
  global_connect
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
}

# Rules for the repair
# With NCM_ROUTED_CAP_SCALE the repair extracts with every capacitance of the
# rules scaled, so that it sees a weak driver on a long wire as sign-off's
# slow corner does, at the nominal capacitance times 1.12.
set ::ncm_repair_rules $::env(RCX_RULES)
if {[info exists ::env(NCM_ROUTED_CAP_SCALE)] && $::env(NCM_ROUTED_CAP_SCALE) ne ""} {
  source $::env(NCM_ROOT)/flow/scaled_rules.tcl
  set ::ncm_repair_rules $::env(OBJECTS_DIR)/routed_repair.rules
  ncm_scaled_rules $::env(RCX_RULES) $::env(NCM_ROUTED_CAP_SCALE) $::ncm_repair_rules
  puts "repair: rules with the capacitance times $::env(NCM_ROUTED_CAP_SCALE)"
}

# Repair on extracted wires
# A tool layer may give its own round of repair and routing in
# NCM_ROUTED_REPAIR_TCL; without one, one round of repair on the extracted
# wires is routed incrementally.
if {[info exists ::env(NCM_ROUTED_REPAIR_TCL)] && $::env(NCM_ROUTED_REPAIR_TCL) ne ""} {
  source $::env(NCM_ROUTED_REPAIR_TCL)
} else {
  extract_parasitics -ext_model_file $::ncm_repair_rules
  global_route -start_incremental
  repair_timing -setup -hold -hold_margin $::env(NCM_ROUTED_HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
}
