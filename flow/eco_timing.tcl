# Slack into a changed register

set corner $::env(NCM_ECO_CORNER)
set register $::env(NCM_ECO_REGISTER)

# Design at one corner, on extracted wires
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(NCM_ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(NCM_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(NCM_ECO_SPEF)
puts "eco timing: $corner corner, [file tail $::env(NCM_ECO_DB)], wires from [file tail $::env(NCM_ECO_SPEF)]"

# Slack at each D pin
set pins [get_pins -quiet "$register\\\[*\\\]\$*/D"]
if {[llength $pins] == 0} {
  puts "eco timing: FAIL  no D pin of $register"
  exit 1
}
puts [format "eco timing: %-52s %8s %8s" pin setup hold]
set worst_setup Inf
set worst_hold Inf
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins] {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts [format "eco timing: %-52s %+8.3f %+8.3f" [get_full_name $pin] $setup $hold]
}
puts [format "eco timing: %s worst at the %d D pins: setup %+.3f ns, hold %+.3f ns" \
  $corner [llength $pins] $worst_setup $worst_hold]

# Whole design
puts [format "eco timing: %s worst in the design: setup %+.3f ns, hold %+.3f ns" \
  $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Worst paths into the register
report_checks -to $pins -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -to $pins -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3

# Judge the D pins, where asked
# A D pin whose slack is below the bar at this corner fails the stage, and so
# does one that no path constrains.
if {[info exists ::env(NCM_ECO_MIN_SLACK)] && $::env(NCM_ECO_MIN_SLACK) ne ""} {
  set bar $::env(NCM_ECO_MIN_SLACK)
  set failures 0
  foreach pin $pins {
    set name [get_full_name $pin]
    foreach {check slack} [list setup [get_property $pin slack_max] hold [get_property $pin slack_min]] {
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        puts "eco timing: FAIL  $corner $check at $name is unconstrained"
        incr failures
      } elseif {$slack < $bar} {
        puts [format "eco timing: FAIL  %s %s at %s %+.3f ns, under %+.3f" $corner $check $name $slack $bar]
        incr failures
      }
    }
  }
  if {$failures} {
    puts "eco timing: $corner corner FAILED at $failures checks of the [llength $pins] D pins"
    exit 1
  }
  puts [format "eco timing: pass  %s setup and hold at the %d D pins at least %+.3f ns" $corner [llength $pins] $bar]
}
