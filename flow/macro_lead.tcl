# Macro clock lead from the tree

# Each macro's clock gate is hung from a net higher in the built tree than
# the read-data registers' leaves, so that the macro clock leads them by
# NCM_MACRO_LEAD_TARGET without a cell of delay on any flip-flop's branch.
# The arrivals are the slow corner's late ones on the placement's wires, as
# the tree builder saw them.

# Nets of a clock's free tree, from the pin down through buffers and
# inverters, with the output pin that drives each
proc ncm_tree_nets {clock} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [[$block findBTerm $clock] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] $output]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Macros with their clock gate and their read-data registers' clock pins
proc ncm_macro_gates {} {
  set macros {}
  foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"] {
    set name [get_full_name $macro]
    set clock_pin [get_pins $name/A_CLK]
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    set gate [get_cells -of_objects $driver]
    if {[get_property $gate ref_name] ne "sg13g2_slgcp_1"} {
      error "lead: $name is clocked by [get_full_name $gate], not by a clock gate"
    }
    regexp {^(.*\.)u_macro$} $name -> wrapper
    set readers [get_pins -quiet ${wrapper}read_data*/CLK]
    if {![llength $readers]} {
      error "lead: $name has no read registers"
    }
    lappend macros [list $name [get_full_name $gate] $readers]
  }
  return $macros
}

proc ncm_pin_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc ncm_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [ncm_pin_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

proc ncm_macro_lead {macro} {
  lassign $macro name gate readers
  expr {[ncm_mean_arrival $readers] - [ncm_pin_arrival [get_pins $name/A_CLK]]}
}

proc ncm_inst_location {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move a gate's clock input to another net
proc ncm_hang_gate {gate net} {
  set iterm [[[ord::get_db_block] findInst $gate] findITerm CLK]
  $iterm disconnect
  $iterm connect $net
}

# Tree net for a gate whose clock input should arrive by shift earlier
# Candidates drive from within reach of the gate; the wire to the gate is
# counted at the placement's delay per micron. The net whose estimate lies
# closest to the wanted arrival wins.
proc ncm_pick_net {tree gate shift reach per_um} {
  set clock_pin [get_pins $gate/CLK]
  set wanted [expr {[ncm_pin_arrival $clock_pin] - $shift}]
  lassign [ncm_inst_location $gate] x y
  set best {}
  set best_error 1e9
  foreach entry $tree {
    lassign $entry net output
    set driver [[$output getInst] getName]
    lassign [ncm_inst_location $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance > $reach} {
      continue
    }
    set estimate [expr {[ncm_pin_arrival [get_pins $driver/[[$output getMTerm] getName]]] + $per_um * $distance}]
    set error [expr {abs($estimate - $wanted)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

set lead_target $::env(NCM_MACRO_LEAD_TARGET)
set lead_tolerance $::env(NCM_MACRO_LEAD_TOLERANCE)
set lead_reach 300.0
set lead_per_um 0.0004
set tree [ncm_tree_nets clk]
set macros [ncm_macro_gates]
puts [format "lead: %d macros, %d nets in the clk tree, target %.2f ns" [llength $macros] [llength $tree] $lead_target]

# Parent and children of a tree net
proc ncm_parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] eq "A"} {
          return [$input getNet]
        }
      }
    }
  }
  return {}
}

proc ncm_child_nets {net tree_names} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [dict exists $tree_names [[$output getNet] getName]]} {
        lappend children [$output getNet]
      }
    }
  }
  return $children
}

proc ncm_nearest_net {nets gate} {
  lassign [ncm_inst_location $gate] x y
  set best {}
  set best_distance 1e9
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [ncm_inst_location [[$iterm getInst] getName]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# Hang every gate by the estimate, then walk those still outside the window
# a level up or down the tree, since each level moves the lead by one
# buffer's delay and the estimate misses the branch's own load
set tree_names {}
foreach entry $tree {
  dict set tree_names [[lindex $entry 0] getName] 1
}
for {set pass 1} {$pass <= 8} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  foreach macro $macros {
    lassign $macro name gate readers
    set lead [ncm_macro_lead $macro]
    set current [[[[ord::get_db_block] findInst $gate] findITerm CLK] getNet]
    if {$pass == 1} {
      set net [ncm_pick_net $tree $gate [expr {$lead_target - $lead}] $lead_reach $lead_per_um]
      if {$net eq {}} {
        error "lead: no tree net within $lead_reach um of $gate"
      }
    } elseif {$lead < $lead_target - $lead_tolerance / 2.0} {
      set net [ncm_parent_net $current]
      if {$net eq {} || ![dict exists $tree_names [$net getName]]} {
        continue
      }
    } elseif {$lead > $lead_target + $lead_tolerance / 2.0} {
      set net [ncm_nearest_net [ncm_child_nets $current $tree_names] $gate]
      if {$net eq {}} {
        continue
      }
    } else {
      continue
    }
    if {[$net getName] ne [$current getName]} {
      ncm_hang_gate $gate $net
      incr moved
    }
  }
  puts "lead: pass $pass moved $moved gates"
  if {!$moved} {
    break
  }
}

# Report the leads as built
estimate_parasitics -placement
set leads {}
foreach macro $macros {
  lassign $macro name gate readers
  set lead [ncm_macro_lead $macro]
  lappend leads $lead
  puts [format "lead: %-45s %.3f ns from %s" $name $lead [get_full_name [get_nets -of_objects [get_pins $gate/CLK]]]]
}
puts [format "lead: min %.3f max %.3f ns, target %.2f +- %.2f" [tcl::mathfunc::min {*}$leads] \
  [tcl::mathfunc::max {*}$leads] $lead_target $lead_tolerance]
