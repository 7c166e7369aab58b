# Macro clock branches

# Nets of a clock's free tree, from its pin down through buffers and
# inverters, each with its polarity (1 where the pin's rising edge rises)
proc ncm_tree_nets {clock} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [list [[$block findBTerm $clock] getNet] 1]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net polarity
    lappend nets $entry
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {_(buf|inv)_} $master]} {
        continue
      }
      set next [expr {[string match *_inv_* $master] ? !$polarity : $polarity}]
      set output [ncm_signal_iterm $inst output]
      if {[$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $next]
      }
    }
  }
  return $nets
}

proc ncm_signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "lead: [$inst getName] has no $direction"
}

proc ncm_arrival {iterm {polarity 1}} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  get_property $pin [expr {$polarity ? "arrival_max_rise" : "arrival_max_fall"}]
}

proc ncm_mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [ncm_arrival $iterm]}]
  }
  expr {$sum / [llength $iterms]}
}

proc ncm_location {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ncm_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Clock pins of the flip-flops that take a macro's read data, found through
# buffers and inverters from its outputs
proc ncm_readers {macro} {
  set queue {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set clocks {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {_(buf|inv)_} [$master getName]]} {
        lappend queue [[ncm_signal_iterm $inst output] getNet]
      } elseif {[$master findMTerm Q] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        dict set clocks [$inst getName] [$inst findITerm CLK]
      }
    }
  }
  dict values $clocks
}

# Macros by the clock gate that drives them: for each gate a list of
# {macro clock_pin readers}
proc ncm_macro_gates {} {
  set block [ord::get_db_block]
  set gates {}
  foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"] {
    set macro [$block findInst [get_full_name $cell]]
    set clock_pin [$macro findITerm A_CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {_s?lgcp_} [[[$driver getInst] getMaster] getName]]} {
      error "lead: [$macro getName] is not clocked by a clock gate"
    }
    set readers [ncm_readers $macro]
    if {![llength $readers]} {
      error "lead: [$macro getName] has no read registers"
    }
    dict lappend gates [[$driver getInst] getName] [list $macro $clock_pin $readers]
  }
  if {![dict size $gates]} {
    error "lead: no macros found"
  }
  return $gates
}

proc ncm_lead {entry} {
  lassign $entry macro clock_pin readers
  expr {[ncm_mean_arrival $readers] - [ncm_arrival $clock_pin]}
}

# Mean lead of a gate's macros less the target, negative where the macro
# clock comes too late
proc ncm_lead_error {entries target} {
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [ncm_lead $entry]}]
  }
  expr {$sum / [llength $entries] - $target}
}

# Derates off while leads are read, as the clock report reads them; the
# constraints' own derate lines put them back
proc ncm_derates_off {} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
}

proc ncm_derates_on {sdc} {
  set in [open $sdc]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      uplevel #0 $line
    }
  }
  close $in
}

# Stages of a gate's branch, from the tap to the gate
proc ncm_branch {gate} {
  set block [ord::get_db_block]
  set stages {}
  set net [[[$block findInst $gate] findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^ncm_(lead|trim)_} [[$driver getInst] getName]]} {
      break
    }
    set stages [linsert $stages 0 [$driver getInst]]
    set net [[ncm_signal_iterm [$driver getInst] input] getNet]
  }
  return $stages
}

# Put a stage of a cell in front of a load pin, at a place in microns
proc ncm_branch_stage {load cell location kind} {
  global ncm_lead_count
  set block [ord::get_db_block]
  incr ncm_lead_count
  while {[$block findInst ${kind}_$ncm_lead_count] ne "NULL" || [$block findNet ${kind}_net_$ncm_lead_count] ne "NULL"} {
    incr ncm_lead_count
  }
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${kind}_$ncm_lead_count]
  set net [odb::dbNet_create $block ${kind}_net_$ncm_lead_count]
  $net setSigType CLOCK
  set feed [$load getNet]
  $load disconnect
  $load connect $net
  [ncm_signal_iterm $stage input] connect $feed
  [ncm_signal_iterm $stage output] connect $net
  lassign $location x y
  set master [$stage getMaster]
  $stage setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
    [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $stage setPlacementStatus PLACED
  return $stage
}

# Take the stage that drives a gate out
proc ncm_unhook_stage {gate} {
  set block [ord::get_db_block]
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set stage [[[$clock_pin getNet] getFirstOutput] getInst]
  set output [[ncm_signal_iterm $stage output] getNet]
  set input [[ncm_signal_iterm $stage input] getNet]
  $clock_pin disconnect
  $clock_pin connect $input
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
}

# Taps: pins of the tree's nets, with net, polarity, arrival and place
# Nets driven by cells weaker than strength are left out, since a branch's
# load would slow their own flip-flops, and so are nets that drive a clock
# gate.
proc ncm_taps {clock strength} {
  set taps {}
  foreach entry [ncm_tree_nets $clock] {
    lassign $entry net polarity
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {![regexp {_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> size] || $size < $strength} {
      continue
    }
    set gate_net 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {_s?lgcp_} [[[$iterm getInst] getMaster] getName]]} {
        set gate_net 1
      }
    }
    if {$gate_net} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [ncm_location [$iterm getInst]] x y
      lappend taps [list $net $polarity [ncm_arrival $iterm $polarity] $x $y]
    }
  }
  return $taps
}

# Branches already hung on a net of the tree
proc ncm_branch_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ncm_lead_* [[$iterm getInst] getName]]} {
      incr count
    }
  }
  return $count
}

# Tap for a gate: the one whose estimated arrival at the gate is latest
# without passing the wanted arrival, or else the earliest. A branch starts
# with a buffer of the tap cell, whose small input leaves the tree net's own
# delay alone, and goes on with haul cells as many as the distance and the
# polarity need, at most spacing apart. A tap within reach feeds stages
# beside the gate. A net of the tree takes at most branches branches, and
# every net keeps its fanout under the limit.
proc ncm_pick_tap {taps gate wanted haul_cell stage_delay spacing reach branches fanout} {
  lassign [ncm_location [[ord::get_db_block] findInst $gate]] x y
  set inverting [string match *_inv_* $haul_cell]
  set best {}
  set best_estimate -1e9
  set earliest {}
  set earliest_estimate 1e9
  foreach tap $taps {
    lassign $tap net polarity arrival tx ty
    if {!$inverting && !$polarity} {
      continue
    }
    if {[ncm_fanout $net] >= $fanout} {
      continue
    }
    set own [string match ncm_lead_* [[[$net getFirstOutput] getInst] getName]]
    if {!$own && [ncm_branch_loads $net] >= $branches} {
      continue
    }
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    set hauls [expr {$distance <= $reach ? 0 : int(ceil($distance / $spacing))}]
    if {$inverting && ($hauls % 2) == $polarity} {
      incr hauls
    }
    set estimate [expr {$arrival + (1 + $hauls) * $stage_delay}]
    set choice [list $net [expr {$distance <= $reach ? $x : $tx}] [expr {$distance <= $reach ? $y : $ty}] $hauls]
    if {$estimate <= $wanted && $estimate > $best_estimate} {
      set best $choice
      set best_estimate $estimate
    }
    if {$estimate < $earliest_estimate} {
      set earliest $choice
      set earliest_estimate $estimate
    }
  }
  if {$best eq {}} {
    puts [format "lead: no tap reaches %s by %.3f ns, the earliest by %.3f" $gate $wanted $earliest_estimate]
    return $earliest
  }
  return $best
}

# Branch of a gate from a tap: the tap cell at the tap, the haul cells spread
# evenly from there to the gate
proc ncm_build_branch {gate tap tap_cell haul_cell} {
  set block [ord::get_db_block]
  lassign $tap net tx ty hauls
  set load [[$block findInst $gate] findITerm CLK]
  lassign [ncm_location [$block findInst $gate]] x y
  for {set stage $hauls} {$stage >= 1} {incr stage -1} {
    set share [expr {double($stage) / $hauls}]
    set location [list [expr {$tx + ($x - $tx) * $share}] [expr {$ty + ($y - $ty) * $share}]]
    set load [ncm_signal_iterm [ncm_branch_stage $load $haul_cell $location ncm_lead] input]
  }
  set load [ncm_signal_iterm [ncm_branch_stage $load $tap_cell [list $tx $ty] ncm_lead] input]
  $load disconnect
  $load connect $net
}

# Trim each branch at its gate: stages of the trim cell in or out until the
# error is within half a step, then the size of the last stage that leaves
# the smallest error. The estimate command refreshes the wires after each
# change. On extracted wires it is empty, and a new stage beside its gate
# counts with bare pins until the wires are extracted again.
proc ncm_trim_branches {gates target trim_cell step sizes estimate} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 8} {incr pass} {
    {*}$estimate
    set moved 0
    dict for {gate entries} $gates {
      set error [ncm_lead_error $entries $target]
      set last [lindex [ncm_branch $gate] end]
      if {$error > $step / 2.0} {
        ncm_branch_stage [[$block findInst $gate] findITerm CLK] $trim_cell \
          [ncm_location [$block findInst $gate]] ncm_trim
        incr moved
      } elseif {$error < -$step / 2.0 && [string match ncm_trim_* [$last getName]]} {
        ncm_unhook_stage $gate
        incr moved
      }
    }
    if {!$moved} {
      break
    }
  }

  # Sizes of the last stage
  set best {}
  foreach size $sizes {
    dict for {gate entries} $gates {
      set last [lindex [ncm_branch $gate] end]
      $last swapMaster [[ord::get_db] findMaster [regsub {_[0-9]+$} [[$last getMaster] getName] _$size]]
    }
    {*}$estimate
    dict for {gate entries} $gates {
      set error [expr {abs([ncm_lead_error $entries $target])}]
      if {![dict exists $best $gate] || $error < [lindex [dict get $best $gate] 0]} {
        dict set best $gate [list $error $size]
      }
    }
  }
  dict for {gate entries} $gates {
    set last [lindex [ncm_branch $gate] end]
    set size [lindex [dict get $best $gate] 1]
    $last swapMaster [[ord::get_db] findMaster [regsub {_[0-9]+$} [[$last getMaster] getName] _$size]]
  }
  {*}$estimate
}

# Leads as built; returns whether all lie within the tolerance
proc ncm_lead_report {gates target tolerance} {
  set leads {}
  dict for {gate entries} $gates {
    set stages [ncm_branch $gate]
    set tap [[[ncm_signal_iterm [lindex $stages 0] input] getNet] getName]
    set cells {}
    foreach stage $stages {
      lappend cells [regsub {^sg13g2_} [[$stage getMaster] getName] {}]
    }
    foreach entry $entries {
      set lead [ncm_lead $entry]
      lappend leads $lead
      puts [format "lead: %-42s %.3f ns from %s by %s" [[lindex $entry 0] getName] $lead $tap [join $cells " "]]
    }
  }
  set low [tcl::mathfunc::min {*}$leads]
  set high [tcl::mathfunc::max {*}$leads]
  puts [format "lead: min %.3f max %.3f ns, target %.2f +- %.2f" $low $high $target $tolerance]
  expr {$low >= $target - $tolerance && $high <= $target + $tolerance}
}

# Keep repair off the branches, or let it on again
proc ncm_lead_touch {gates allowed} {
  foreach gate [dict keys $gates] {
    foreach stage [ncm_branch $gate] {
      if {$allowed} {
        unset_dont_touch [get_cells [$stage getName]]
      } else {
        set_dont_touch [get_cells [$stage getName]]
      }
    }
  }
}
