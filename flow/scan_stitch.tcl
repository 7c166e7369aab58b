# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set stripe_height 30.0
set lockup_master sg13g2_dllrq_1
set tie_master sg13g2_tiehi

# Place roughly to know where the flops are
puts "scan: first global placement"
global_placement -skip_io -density [place_density_with_lb_addon] -overflow 0.2

# Trace a clock net back to its port
# Clock gates pass the clock from CLK, buffers and inverters from A.
proc scan_clock_root {net} {
  global scan_roots
  set start $net
  if {[info exists scan_roots($start)]} {
    return $scan_roots($start)
  }
  set root ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  set scan_roots($start) $root
  return $root
}

# Whether a flop takes its data straight from a port, as a synchronizer's first stage does
proc scan_from_port {inst} {
  set net [[$inst findITerm D] getNet]
  expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

# Net on a flop's output, made where nothing reads it yet
proc scan_output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
    $iterm connect $net
  }
  return $net
}

# Remove a cell whose outputs no longer reach anything, and then its drivers
proc scan_remove_dangling {inst} {
  global scan_destroyed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set output [$iterm isOutputSignal]
    set input [$iterm isInputSignal]
    $iterm disconnect
    if {$output} {
      odb::dbNet_destroy $net
      set scan_destroyed($net) 1
    } elseif {$input} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $inputs] {
    if {[info exists scan_destroyed($net)]} {
      continue
    }
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    if {$driver ne ""} {
      scan_remove_dangling $driver
    } else {
      odb::dbNet_destroy $net
      set scan_destroyed($net) 1
    }
  }
}

# Move the flops that take a port's data off the end of a segment
# The first stage of a synchronizer must drive nothing but its second stage
# in operation, which a chain's end or a lockup latch would break.
proc scan_keep_off_end {segment} {
  for {set moves 0} {$moves < [llength $segment] - 1} {incr moves} {
    set last [lindex $segment end]
    if {![scan_from_port $last]} {
      break
    }
    set segment [linsert [lrange $segment 0 end-1] 0 $last]
  }
  return $segment
}

# Collect the scan flops by clock
set by_clock {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk axi_clk}} {
    error "scan: [$inst getName] is clocked from '$root', not from a clock port"
  }
  dict lappend by_clock $root $inst
}

# Order the flops along stripes
# Stripes run east-west across the core, taken in turn eastward and westward,
# so that neighbours in a chain are neighbours on the die.
proc scan_serpentine {insts stripe_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set stripe [expr {int([ord::dbu_to_microns $y] / $stripe_height)}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

set core_flops [scan_serpentine [dict get $by_clock clk] $stripe_height]
set axi_flops {}
if {[dict exists $by_clock axi_clk]} {
  set axi_flops [scan_serpentine [dict get $by_clock axi_clk] $stripe_height]
}
set total [expr {[llength $core_flops] + [llength $axi_flops]}]
puts "scan: [llength $core_flops] flops on clk, [llength $axi_flops] on axi_clk"

# Cut into balanced chains
# The axi_clk flops lead chain 0, and a lockup latch hands their data on to
# the clk flops behind them, so that all chains have the same length.
set chains {}
set next 0
for {set c 0} {$c < $chain_count} {incr c} {
  set length [expr {$total / $chain_count + ($c < $total % $chain_count ? 1 : 0)}]
  if {$c == 0 && [llength $axi_flops]} {
    set take [expr {$length - [llength $axi_flops]}]
    set axi_flops [scan_keep_off_end $axi_flops]
    set members [concat $axi_flops [list lockup] [scan_keep_off_end [lrange $core_flops 0 [expr {$take - 1}]]]]
  } else {
    set take $length
    set members [scan_keep_off_end [lrange $core_flops $next [expr {$next + $take - 1}]]]
  }
  incr next $take
  lappend chains $members
}

# Lockup latch behind the axi_clk flops
# It is open while axi_clk is low, so the data that an axi_clk flop launches
# reach the first clk flop half a period late whatever the skew between the
# two trees. Its reset is tied off.
set lockup ""
if {[llength $axi_flops]} {
  set source [lindex $axi_flops end]
  lassign [$source getLocation] x y
  set lockup [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup]
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_lockup_tie]
  set tie_net [odb::dbNet_create $block scan_lockup_reset_n]
  [$tie findITerm L_HI] connect $tie_net
  [$lockup findITerm RESET_B] connect $tie_net
  [$lockup findITerm GATE_N] connect [[$source findITerm CLK] getNet]
  foreach inst [list $lockup $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Stitch
set stitched 0
for {set c 0} {$c < $chain_count} {incr c} {
  set members [lmap item [lindex $chains $c] {expr {$item eq "lockup" ? $lockup : $item}}]
  if {![llength $members]} {
    continue
  }

  # Scan input
  set bterm [$block findBTerm "scan_in\[$c\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$c\]"]
    $bterm connect $net
  }

  # Flop to flop
  foreach inst $members {
    set data_pin [expr {$inst eq $lockup ? "D" : "SCD"}]
    [$inst findITerm $data_pin] connect $net
    set net [scan_output_net $block $inst]
    incr stitched
  }

  # Scan output, in place of its constant
  set bterm [$block findBTerm "scan_out\[$c\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        scan_remove_dangling [$iterm getInst]
        break
      }
    }
  }
  puts [format "scan: chain %2d  %5d cells, from %s to %s" $c [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts "scan: stitched $stitched cells into $chain_count chains"
