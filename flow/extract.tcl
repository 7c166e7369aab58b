# Parasitics of the routed block at one corner

source $::env(SCRIPTS_DIR)/load.tcl

set corner $::env(NCM_VIEW_CORNER)
set output $::env(NCM_VIEW_FILE)

# Capacitance factors of the corners
# The flow's extraction rules are nominal only. The slow and fast corners take
# the nominal capacitance times the spread of the kit's max and min OpenRCX
# rule sets, 12% each way, and keep the nominal resistance, which those sets
# move by 2% each way over all nets and by 8% on the longest buses. The
# kit's three sets are not used directly: their nominal set gives 2.5 times
# the capacitance of the flow's rules on this block, and the kit's own flow
# configuration reads the flow's file and leaves the three sets commented
# out (runs/x01_extraction_rules.rst).
set scales {slow 1.12 typ 1.0 fast 0.88}
set scale [dict get $scales $corner]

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

# Routed layout with the vias at the kit's resistance
# Read the libraries first: set_layer_rc takes the session's resistance unit,
# which they set to kilohms, and without them the vias get a thousandth of
# their resistance.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(NCM_VIEW_RESULTS)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# Rules of the corner
set rules $::env(RCX_RULES)
if {$scale != 1.0} {
  set rules [file rootname $output].rules
  ncm_scaled_rules $::env(RCX_RULES) $scale $rules
}

# Extract and write
puts "views: $::env(NCM_VIEW_CORNER) corner from $::env(RCX_RULES)"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $output
if {$rules ne $::env(RCX_RULES)} {
  file delete $rules
}
puts "views: wrote $output, capacitance x$scale"
