# Layer parasitics

# Fitted wire values of the platform
source $::env(PLATFORM_DIR)/setRC.tcl

# Vias at the kit's resistance
# The platform's fit sets the vias to a tenth of the technology LEF's
# figures, and set_layer_rc writes them into the layers, where extraction
# reads them too: clock trees then looked faster than sign-off finds them.
# Via3's figure is commented out in the LEF; it takes that of the vias on
# either side.
proc ncm_cut_resistances {lef} {
  set values {}
  set layer ""
  set in [open $lef]
  while {[gets $in line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    }
  }
  close $in
  return $values
}

set resistances [ncm_cut_resistances $::env(TECH_LEF)]
if {![dict exists $resistances Via3]} {
  dict set resistances Via3 [dict get $resistances Via2]
}
foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  set ohms [dict get $resistances $via]
  set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}
