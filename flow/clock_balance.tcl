# Clock pins in step

# Mean insertion delays at a clock's flip-flops
# With both corners loaded the late arrival is the slow corner's and the
# early one the fast corner's. Derates scale both clocks alike and are left
# in. Returns the slow and the fast mean.
proc ncm_mean_insertion {clock} {
  set slow 0.0
  set fast 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_1P_* $master]} {
      continue
    }
    set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
    incr count
  }
  list [expr {$slow / $count}] [expr {$fast / $count}]
}

# Gaps of a clock behind the reference, at the slow and the fast corner
proc ncm_gaps {reference clock} {
  lassign [ncm_mean_insertion $reference] reference_slow reference_fast
  lassign [ncm_mean_insertion $clock] slow fast
  list [expr {$reference_slow - $slow}] [expr {$reference_fast - $fast}]
}

proc ncm_worst_gap {gaps} {
  lassign $gaps slow fast
  expr {max(abs($slow), abs($fast))}
}

proc ncm_gap_text {gaps} {
  lassign $gaps slow fast
  format "%+.3f ns slow, %+.3f ns fast" [expr {-$slow}] [expr {-$fast}]
}

# First stage of the chain at a clock pin, if there is one
proc ncm_root_stage {clock} {
  set net [get_nets -of_objects [get_ports $clock]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1} {
    return {}
  }
  set inst [get_cells -of_objects [lindex $loads 0]]
  if {![string match ${clock}_root* [get_full_name $inst]]} {
    return {}
  }
  return $inst
}

# Stages of the chain from the pin on
proc ncm_chain {clock} {
  set chain {}
  set inst [ncm_root_stage $clock]
  while {$inst ne {}} {
    lappend chain $inst
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set inst {}
    if {[llength $loads] == 1} {
      set next [get_cells -of_objects [lindex $loads 0]]
      if {[string match ${clock}_root* [get_full_name $next]]} {
        set inst $next
      }
    }
  }
  return $chain
}

# Put a stage in at the pin
proc ncm_add_stage {clock cell} {
  set bterm [[ord::get_db_block] findBTerm $clock]
  set box [$bterm getBBox]
  set x [expr {[ord::dbu_to_microns [$box xMax]] + 10.0}]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set net [get_nets -of_objects [get_ports $clock]]
  insert_buffer -net $net -buffer_cell $cell -location [list $x $y] \
    -buffer_name ${clock}_root -net_name ${clock}_root
}

# Take the stage at the pin out
# The resizer keeps a buffer that a port drives, so the stage is unhooked by
# hand: its loads move to its input net.
proc ncm_remove_stage {clock} {
  set inst [ncm_root_stage $clock]
  if {$inst eq {}} {
    return 0
  }
  set block [ord::get_db_block]
  set stage [$block findInst [get_full_name $inst]]
  set input [[$stage findITerm A] getNet]
  set output [[$stage findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $stage} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
  return 1
}

# Chain of buffers at a clock pin
# The chain sets the clock's mean insertion delay to the reference's. Its
# stages are cells, which slow down more from the fast to the slow corner
# than the reference's long tree, so no length fits both corners: the chain
# takes the length, and its stages the sizes, that leave the smaller gap at
# the worse of the two. The estimate command refreshes the wires after each
# change; without one, new nets count as bare pins.
proc ncm_balance_root {reference clock cell sizes estimate} {
  foreach inst [ncm_chain $clock] {
    unset_dont_touch $inst
  }
  {*}$estimate
  set gaps [ncm_gaps $reference $clock]
  puts "balance: $clock against $reference: [ncm_gap_text $gaps]"
  set count 0

  # Length
  lassign $gaps slow fast
  set longer [expr {$slow + $fast > 0}]
  while {$count < 40} {
    if {$longer} {
      ncm_add_stage $clock $cell
    } elseif {![ncm_remove_stage $clock]} {
      break
    }
    {*}$estimate
    set trial [ncm_gaps $reference $clock]
    if {[ncm_worst_gap $trial] >= [ncm_worst_gap $gaps]} {
      if {$longer} {
        ncm_remove_stage $clock
      } else {
        ncm_add_stage $clock $cell
      }
      {*}$estimate
      break
    }
    set gaps $trial
    incr count
    puts "balance: $clock [expr {$longer ? "stage added" : "stage removed"}], [ncm_gap_text $gaps]"
  }

  # Sizes of the stages
  foreach stage [ncm_chain $clock] {
    set original [get_property $stage ref_name]
    set best [list [ncm_worst_gap $gaps] $original]
    foreach size $sizes {
      replace_cell $stage $size
      {*}$estimate
      set worst [ncm_worst_gap [ncm_gaps $reference $clock]]
      if {$worst < [lindex $best 0]} {
        set best [list $worst $size]
      }
    }
    replace_cell $stage [lindex $best 1]
    {*}$estimate
    set gaps [ncm_gaps $reference $clock]
  }

  # Keep the chain from repair, which would take its buffers out
  set chain [ncm_chain $clock]
  foreach inst $chain {
    set_dont_touch $inst
  }
  puts "balance: $clock chain of [llength $chain], [ncm_gap_text [ncm_gaps $reference $clock]]"
}

# Early leaves of a clock
# Estimates at the tree stage miss the routed delay of some branches by more
# than the skew bound, so a leaf can arrive well ahead of the rest of the
# tree. Each leaf whose earliest flip-flop lies more than early ns before the
# clock's mean first takes the size from sizes that brings its flip-flops'
# mean nearest the clock's mean. A leaf that is still early gets a buffer
# after it, of the size that does the same. No flip-flop may come to arrive
# after the clock's latest, nor see a slower edge than the tree's worst flip-flop
# already does. Arrivals are the late ones, so run it with the slow corner's
# wires and derates off.
proc ncm_leaf_figures {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set slews [lmap pin $pins {get_property $pin slew_max_rise}]
  list [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::max {*}$slews]
}

# Name of the cell that drives a clock pin
# insert_buffer takes the name it is given only as a stem.
proc ncm_leaf_driver {pin} {
  set block [ord::get_db_block]
  set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
  [[[$iterm getNet] getFirstOutput] getInst] getName
}

# Try each cell on an instance and keep the one whose flip-flops' mean lies
# nearest the target without any of them after latest or slower than slew
proc ncm_leaf_best {inst pins sizes target latest slew} {
  set original [get_property [get_cells $inst] ref_name]
  lassign [ncm_leaf_figures $pins] low mean high
  set best [list [expr {abs($mean - $target)}] $original]
  foreach size $sizes {
    replace_cell [get_cells $inst] $size
    lassign [ncm_leaf_figures $pins] low mean high edge
    if {$high <= $latest && $edge <= $slew && abs($mean - $target) < [lindex $best 0]} {
      set best [list [expr {abs($mean - $target)}] $size]
    }
  }
  replace_cell [get_cells $inst] [lindex $best 1]
  lindex $best 1
}

proc ncm_trim_early_leaves {clock early sizes} {
  set block [ord::get_db_block]
  set leaves {}
  set sum 0.0
  set count 0
  set latest -Inf
  set slew 0.0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13_1P_* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    set latest [expr {max($latest, $arrival)}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    incr count
    set iterm [[$block findInst [get_full_name $cell]] findITerm [get_property $pin lib_pin_name]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {_buf_} [[[$driver getInst] getMaster] getName]]} {
      dict lappend leaves [[$driver getInst] getName] $pin
    }
  }
  set mean [expr {$sum / $count}]
  set floor [expr {$mean - $early}]
  puts [format "leaves: %s mean %.3f ns, latest %.3f ns, floor %.3f ns, slew %.3f ns" $clock $mean $latest $floor $slew]

  set trimmed 0
  dict for {leaf pins} $leaves {
    lassign [ncm_leaf_figures $pins] low before
    if {$low >= $floor} {
      continue
    }
    set original [get_property [get_cells $leaf] ref_name]

    # Size the leaf down
    set size [ncm_leaf_best $leaf $pins $sizes $mean $latest $slew]
    set text "$original to $size"

    # Add a stage after it where that is not enough
    if {[lindex [ncm_leaf_figures $pins] 0] < $floor} {
      set net [[[$block findInst $leaf] findITerm X] getNet]
      lassign [ncm_location [$block findInst $leaf]] x y
      insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex $sizes 0] -location [list $x $y] \
        -buffer_name ${leaf}_delay -net_name ${leaf}_delay
      set stage [ncm_leaf_driver [lindex $pins 0]]
      set stage [ncm_leaf_best $stage $pins $sizes $mean $latest $slew]
      append text ", stage $stage"
    }
    lassign [ncm_leaf_figures $pins] low after
    puts [format "leaves: %s of %d flip-flops %s, mean %.3f to %.3f ns, earliest %.3f ns" $leaf [llength $pins] \
      $text $before $after $low]
    incr trimmed
  }
  puts "leaves: $clock, $trimmed early leaves trimmed"
}
