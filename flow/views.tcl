# Hand-off views of the routed block

source $::env(SCRIPTS_DIR)/load.tcl

set view $::env(NCM_VIEW)
set output $::env(NCM_VIEW_FILE)
set database $::env(NCM_VIEW_RESULTS)/6_final.odb

# Abstract, with every layer in use blocked over the die
if {$view eq "lef"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $output
  puts "views: wrote $output"
  exit
}

# Layout, Liberty and wires
# The make call gives CORNERS one corner for a timing view, and the flow's
# corners for a mode's constraints; NCM_VIEW_PARASITICS pairs each of these
# corners with its own parasitics.
proc ncm_read_parasitics {} {
  dict for {corner spef} $::env(NCM_VIEW_PARASITICS) {
    read_spef -corner $corner $spef
  }
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
ncm_read_parasitics

# Constraints of the mode, behind the built tree
# A timing view takes its mode's case analysis with it, so that scan_en and
# test_mode are constants there and no shift arc reaches the functional
# model. Read the wires again after the constraints, whose output loads are
# timed wrongly until then.
set ::clock_tree_built 1
if {$view eq "lib"} {
  set ::driving_cells 0
}
read_sdc $::env(NCM_MODE_SDC)
set_propagated_clock [all_clocks]
ncm_read_parasitics

# Timing view of one corner
# With scan_en at 0 the scan inputs reach only the flip-flops' scan data
# pins, whose setup and hold the cells check whatever the enable, so they
# are cut from the functional view. The shift view times them.
if {$view eq "lib"} {
  if {[file rootname [file tail $::env(NCM_MODE_SDC)]] eq "func"} {
    foreach pin [get_fanout -from [get_ports scan_in*] -endpoints_only -flat] {
      if {[get_property $pin lib_pin_name] ne "SCD"} {
        continue
      }
      puts "views: no check on [get_full_name $pin] in the functional view"
      set_disable_timing -from CLK -to SCD [get_cells -of_objects $pin]
    }
  }
  set corner $::env(CORNERS)
  write_timing_model -scene $corner -library_name $::env(NCM_VIEW_LIBRARY) $output
  puts "views: wrote $output"
  exit
}

# Constraints of one mode
# Drop the library from the written driving cells, so that the cell is taken
# from whichever corner the reader has loaded, not from the slow one.
write_sdc -no_timestamp $output.tmp
set in [open $output.tmp]
set text [read $in]
close $in
set out [open $output w]
puts -nonewline $out [regsub -all {(set_driving_cell) -library \S+} $text {\1}]
close $out
file delete $output.tmp
puts "views: wrote $output"
