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

source $::env(NCM_ROOT)/flow/scaled_rules.tcl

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
