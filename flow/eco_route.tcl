# Routing of a metal change

source $::env(SCRIPTS_DIR)/load.tcl

# Layout with every other net fixed
# The nets of the change come without wiring; all others carry their wires
# as FIXED, which the router keeps and routes around.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_def $::env(NCM_ECO_SCRATCH_DEF)
read_sdc $::env(NCM_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# List the nets to route
set block [ord::get_db_block]
set open_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
puts "eco route: [llength $open_nets] nets without wiring: [join $open_nets { }]"

# Route them
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if {[info exists ::env(NCM_ECO_ROUTE_ARGS)]} {
  lappend route_args {*}$::env(NCM_ECO_ROUTE_ARGS)
}
detailed_route {*}$route_args

# Stop on violations or opens
if {[file size $drc_report] > 0} {
  error "eco route: violations left, see $drc_report"
}
if {![design_is_routed]} {
  error "eco route: nets left open"
}
puts "eco route: no violation, no open"

# Antennas on the routed change
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "eco route: $antenna_nets nets over the antenna ratios"

write_def $::env(NCM_ECO_ROUTED_DEF)
puts "eco route: wrote $::env(NCM_ECO_ROUTED_DEF)"
