# Transition report

# Worst data and clock transitions of a layout at one corner, against the
# Liberty limits and against the speed grade's limits. Clock pins are those
# on the nets from the clock ports down through buffers, inverters and
# clock gates; every other pin is data.
set corner $::env(NCM_TRANSITION_CORNER)
set database $::env(RESULTS_DIR)/6_final.odb
set data_limit $::env(NCM_TRANSITION_DATA_LIMIT)
set clock_limit $::env(NCM_TRANSITION_CLOCK_LIMIT)

# Design at one corner
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(NCM_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(NCM_TRANSITION_SPEF)

# Clock nets
set block [ord::get_db_block]
set clock_nets {}
set queue {}
foreach port {clk axi_clk} {
  lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ni {A CLK}} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts [format "transition: %d clock nets" [dict size $clock_nets]]

# Worst transitions, and every pin against the grade's limit of its kind
set worst [dict create data {0.0 {}} clock {0.0 {}}]
set over_grade [dict create data 0 clock 0]
set count 0
set skipped 0
foreach pin [get_pins -hierarchical *] {
  # Open pins, the spare cells and pins that the timer can't report on are
  # counted, not judged.
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [string match spare_* [get_full_name $pin]]} {
    incr skipped
    continue
  }
  if {[catch {get_property $pin slew_max} slew] || $slew eq "" || $slew eq "INF"} {
    incr skipped
    continue
  }
  incr count
  set kind [expr {[dict exists $clock_nets [get_full_name $net]] ? "clock" : "data"}]
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $pin]
  }
  set limit [expr {$kind eq "clock" ? $clock_limit : $data_limit}]
  if {$slew > $limit} {
    dict incr over_grade $kind
  }
}
if {!$count} {
  error "transition: no pin has a transition"
}

# Results
foreach kind {data clock} {
  lassign [dict get $worst $kind] slew pin
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set driver_cell [expr {$driver eq "" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
  puts [format "transition: worst %s %.3f ns at %s (%s), driven by %s" $kind $slew [get_full_name $pin] $cell \
    $driver_cell]
  puts [format "transition: %s pins over %.4f ns: %d" $kind [expr {$kind eq "clock" ? $clock_limit : $data_limit}] \
    [dict get $over_grade $kind]]
}
puts [format "transition: %d pins with a transition, %d without" $count $skipped]

# Pins over the Liberty's limits, and the constraints' where they set any
set report $::env(NCM_TRANSITION_VIOLATORS)
report_check_types -max_slew -violators > $report
set stream [open $report]
set violations [regexp -all {VIOLATED} [read $stream]]
close $stream
puts "transition: pins over their Liberty or constraint limit: $violations"
puts "transition: $corner corner done"
