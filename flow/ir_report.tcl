# Static IR drop of the final layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set corner $::env(NCM_IR_CORNER)
set supply $::env(NCM_IR_SUPPLY)
set spacing 10.0
set report $::env(REPORTS_DIR)/ir_report.rpt

# Kit resistances
# The flow's wire estimates write their fitted values into the layers
# (Metal1 ten times the kit's sheet resistance, the vias a tenth of theirs),
# and the analysis reads them, so the technology LEF's figures go back in.
proc ncm_lef_resistances {lef} {
  set values {}
  set layer ""
  set in [open $lef]
  while {[gets $in line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> ohms]} {
      dict set values $layer $ohms
    }
  }
  close $in
  return $values
}

# Set them in kilohms, per micron of a wire of least width
dict for {name ohms} [ncm_lef_resistances $::env(TECH_LEF)] {
  set layer [[ord::get_db_tech] findLayer $name]
  $layer setResistance $ohms
  if {[$layer getType] eq "CUT"} {
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}] -corner $corner
  } elseif {[$layer getRoutingLevel] > 0} {
    set width [ord::dbu_to_microns [$layer getWidth]]
    set_layer_rc -layer $name -resistance [expr {$ohms / $width / 1000.0}] -corner $corner
  }
}

# Read the extracted wires
read_spef $::env(RESULTS_DIR)/6_final.spef

# Power at the default activity
# The inputs toggle at the timer's default rate and the logic carries it on;
# no workload stands behind these figures.
set out [open $report w]
puts $out "Static IR drop, $corner corner, default activity\n"
close $out
report_power -corner $corner >> $report

# Feed points on the block pins
# Each net is fed on its pins, the TopMetal1 straps, as the parent's grid
# would feed it: points of the strap's width, spaced along every pin.
proc ncm_write_sources {net file spacing volts} {
  set out [open $file w]
  set count 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [ord::dbu_to_microns [$box xMin]]
        set y0 [ord::dbu_to_microns [$box yMin]]
        set x1 [ord::dbu_to_microns [$box xMax]]
        set y1 [ord::dbu_to_microns [$box yMax]]
        set size [expr {min($x1 - $x0, $y1 - $y0)}]
        set upright [expr {$x1 - $x0 < $y1 - $y0}]
        set length [expr {max($x1 - $x0, $y1 - $y0) - $size}]
        set steps [expr {max(1, int(ceil($length / $spacing)))}]
        for {set i 0} {$i <= $steps} {incr i} {
          set along [expr {$size / 2.0 + $length * $i / $steps}]
          if {$upright} {
            set point [list [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $along}]]
          } else {
            set point [list [expr {$x0 + $along}] [expr {($y0 + $y1) / 2.0}]]
          }
          puts $out [format "%.3f, %.3f, %.3f, %s" {*}$point $size $volts]
          incr count
        }
      }
    }
  }
  close $out
  return $count
}

# Drop on each net
set block [ord::get_db_block]
foreach name {VDD VSS} volts [list $supply 0.0] {
  set sources $::env(OBJECTS_DIR)/ir_$name.vsrc
  set count [ncm_write_sources [$block findNet $name] $sources $spacing $volts]
  puts "ir: $name fed at $count points"
  set_pdnsim_net_voltage -net $name -voltage $volts -corner $corner
  tee -append -file $report [list analyze_power_grid -net $name -corner $corner -vsrc $sources \
    -voltage_file $::env(REPORTS_DIR)/ir_$name.csv]
}
puts "ir: wrote $report"
