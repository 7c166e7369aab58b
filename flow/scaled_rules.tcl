# Scaled extraction rules

# Write a copy of the rules with every capacitance scaled
# Rows of four numbers hold a spacing, the coupling and the fringe
# capacitance, and the resistance. The RESOVER tables hold resistance alone
# and stay as they are.
proc ncm_scaled_rules {rules scale output} {
  set in [open $rules]
  set out [open $output w]
  set resistance_table 0
  while {[gets $in line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "Metal"} {
      set resistance_table [expr {[lindex $fields 2] eq "RESOVER"}]
    } elseif {!$resistance_table && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
      lassign $fields spacing coupling fringe resistance
      set coupling [expr {$coupling * $scale}]
      set fringe [expr {$fringe * $scale}]
      set line [format "%s %.6g %.6g %s" $spacing $coupling $fringe $resistance]
    }
    puts $out $line
  }
  close $in
  close $out
}
