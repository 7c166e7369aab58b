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

# Report header
set out [open $report w]
puts $out "Static IR drop, $corner corner, $supply V"
puts $out "Resistances of the technology LEF, each net fed on its TopMetal1 pins every $spacing um"
close $out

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

# Feed points of each net
set block [ord::get_db_block]
foreach name {VDD VSS} volts [list $supply 0.0] {
  set net [$block findNet $name]
  set count [ncm_write_sources $net $::env(OBJECTS_DIR)/ir_$name.vsrc $spacing $volts]
  set shapes 0
  foreach bterm [$net getBTerms] { foreach bpin [$bterm getBPins] { incr shapes [llength [$bpin getBoxes]] } }
  puts "ir: $name fed at $count points on $shapes pin shapes"
  set out [open $report a]
  puts $out "$name fed at $count points on $shapes TopMetal1 pin shapes"
  close $out
  set_pdnsim_net_voltage -net $name -voltage $volts -corner $corner
}

# Drop at two activities
# The timer's own activity toggles the inputs 0.1 times a clk period and
# carries it through the logic, where transition densities in the multiplier
# trees rise above one a period, much as glitches do. The uniform activity
# switches every signal net once a period, the most a net can without
# glitches, and scripts/ir_bound.py checks it against a workload's instance
# powers tile by tile. The block's figure is the larger drop.
set instances [get_cells *]
set powers {}
foreach activity {propagated uniform} {
  if {$activity eq "uniform"} {
    set_power_activity -global -activity 1.0
  }
  set out [open $report a]
  puts $out "\n=== $activity activity"
  close $out
  report_power -corner $corner >> $report
  dict set powers $activity [lmap instance $instances {
    lindex [sta::instance_power $instance [sta::cmd_scene]] 3
  }]
  foreach name {VDD VSS} {
    tee -append -file $report [list analyze_power_grid -net $name -corner $corner \
      -vsrc $::env(OBJECTS_DIR)/ir_$name.vsrc -voltage_file $::env(REPORTS_DIR)/ir_${activity}_$name.csv]
  }
}

# Power and place of every instance
set out [open $::env(REPORTS_DIR)/ir_instances.tsv w]
puts $out "instance\tx_um\ty_um\tpropagated_w\tuniform_w"
foreach instance $instances propagated [dict get $powers propagated] uniform [dict get $powers uniform] {
  set box [[sta::sta_to_db_inst $instance] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $out [format "%s\t%.2f\t%.2f\t%.6g\t%.6g" [get_full_name $instance] $x $y $propagated $uniform]
}
close $out
puts "ir: wrote $report"
