# Placed timing at the slow corner

set report $::env(REPORTS_DIR)/3_place_timing.rpt
puts "timing: writing $report"
estimate_parasitics -placement
set out [open $report w]
puts $out "Placed timing, slow corner, setup\n"

# Worst and total negative slack by path group
puts $out [format "%-14s %10s %10s %10s" group worst total failing]
foreach group {clk axi_clk asynchronous {path delay}} {
  set ends [find_timing_paths -path_group [list $group] -path_delay max -corner slow \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    continue
  }
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $out [format "%-14s %10.3f %10.3f %10d" $group [get_property [lindex $ends 0] slack] $total $failing]
}

# Worst paths on clk
puts $out "\nWorst paths on clk\n"
foreach end [find_timing_paths -path_group clk -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts $out [format "%8.3f  %s -> %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $out

# Paths in full
report_checks -path_delay max -corner slow -path_group clk -group_path_count 3 \
  -fields {fanout cap slew} >> $report
