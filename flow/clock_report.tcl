# Clock insertion report

# Targets and tolerances in ns
# The macros' lead is judged at the slow corner, where the read path binds;
# at the faster corners the tree is faster too, and a macro need only stay
# ahead of its registers. The AXI clock's chain of cells scales with the
# corner more than the long core tree does, and its stages come in steps of
# about 0.1 ns, so the two mean insertion delays may part by 0.1 ns, under
# two thirds of the core tree's own skew, at any corner. A flip-flop skew
# under 0.2 ns keeps every register within the 0.3 ns of the mean that
# port paths allow. Clock slew is judged at the typical corner.
proc ncm_limit {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [ncm_limit NCM_CLOCK_CORNER slow]
set database [ncm_limit NCM_CLOCK_DB $::env(RESULTS_DIR)/6_final.odb]
set parasitics $::env(NCM_CLOCK_SPEF)
set lead [ncm_limit NCM_CLOCK_LEAD 0.4]
set lead_tolerance [ncm_limit NCM_CLOCK_LEAD_TOLERANCE 0.1]
set skew_limit [ncm_limit NCM_CLOCK_SKEW_LIMIT 0.2]
set balance_limit [ncm_limit NCM_CLOCK_BALANCE_LIMIT 0.1]
set slew_limit [ncm_limit NCM_CLOCK_SLEW_LIMIT 0.15]
set slew_corner typ
set fanout_limit 8
set macro_pattern RM_IHPSG13_1P_*

# Design at one corner
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(NCM_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef $parasitics
set source [file tail $parasitics]

# Insertion delays without derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set failures {}
proc ncm_check {passed text} {
  global failures
  if {$passed} {
    puts "clock: pass  $text"
  } else {
    puts "clock: FAIL  $text"
    lappend failures $text
  }
}

proc ncm_figures {pins} {
  set count 0
  set sum 0.0
  set low Inf
  set high -Inf
  set slew 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    incr count
    set sum [expr {$sum + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  if {!$count} {
    return {}
  }
  dict create count $count min $low mean [expr {$sum / $count}] max $high \
    skew [expr {$high - $low}] slew $slew
}

proc ncm_is_macro {pin} {
  string match $::macro_pattern [get_property [get_cells -of_objects $pin] ref_name]
}

# Sinks by clock
# Flip-flops and macro clock pins count apart; latches such as the scan
# lockup are left out.
puts "clock: $corner corner, [file tail $database], wires from $source"
puts [format "clock: %-8s %-7s %6s %7s %7s %7s %7s %7s" clock sinks count min mean max skew slew]
set clocks {}
set names {}
foreach clock [all_clocks] {
  lappend names [get_name $clock]
}
foreach clock [lsort $names] {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[ncm_is_macro $pin]} {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
  }
  foreach kind {flops macros} {
    set figures [ncm_figures [set $kind]]
    dict set clocks $clock $kind $figures
    if {$figures eq {}} {
      continue
    }
    puts [format "clock: %-8s %-7s %6d %7.3f %7.3f %7.3f %7.3f %7.3f" $clock $kind \
      [dict get $figures count] [dict get $figures min] [dict get $figures mean] \
      [dict get $figures max] [dict get $figures skew] [dict get $figures slew]]
  }
  dict set clocks $clock macro_pins $macros
  dict set clocks $clock flop_pins $flops
}

# One register's flip-flops, where asked
set register [ncm_limit NCM_CLOCK_REGISTER ""]
if {$register ne ""} {
  set figures [ncm_figures [get_pins -quiet "$register\\\[*\\\]\$*/CLK"]]
  if {$figures eq {}} {
    ncm_check 0 "$register has no clock pins"
  } else {
    puts [format "clock: %-8s %-7s %6d %7.3f %7.3f %7.3f %7.3f %7.3f" [lindex [split $register .] end] flops \
      [dict get $figures count] [dict get $figures min] [dict get $figures mean] \
      [dict get $figures max] [dict get $figures skew] [dict get $figures slew]]
  }
}

# Macros against their read registers
# A macro's neighbours are the registers at its read data pins, in the same
# wrapper: the ones whose paths the lead serves.
set leads {}
foreach clock [dict keys $clocks] {
  set readers {}
  foreach pin [dict get $clocks $clock flop_pins] {
    if {[regexp {^(.*\.)read_data\[[0-9]+\]} [get_full_name $pin] -> wrapper]} {
      dict lappend readers $wrapper $pin
    }
  }
  foreach pin [dict get $clocks $clock macro_pins] {
    set name [get_full_name $pin]
    regexp {^(.*\.)[^.]*/[^/]*$} $name -> wrapper
    if {![dict exists $readers $wrapper]} {
      ncm_check 0 "$name has no read registers beside it"
      continue
    }
    set near [ncm_figures [dict get $readers $wrapper]]
    set value [expr {[dict get $near mean] - [get_property $pin arrival_max_rise]}]
    dict set leads $name $value
  }
}
if {[dict size $leads]} {
  set values [dict values $leads]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock: macro lead over its read registers: min %.3f mean %.3f max %.3f (%d macros)" \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Mean insertion of clk against axi_clk
set difference [expr {[dict get $clocks clk flops mean] - [dict get $clocks axi_clk flops mean]}]
puts [format "clock: clk minus axi_clk mean insertion at the flip-flops: %+.3f" $difference]

# Fanout of clock nets
# Walk up from the sinks through buffers, inverters and clock gates to the
# pins; antenna diodes are no load.
proc ncm_clock_nets {pins} {
  set nets {}
  set queue {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend queue [get_full_name $net]
    }
  }
  set block [ord::get_db_block]
  while {[llength $queue]} {
    set queue [lassign $queue name]
    if {[dict exists $nets $name]} {
      continue
    }
    set net [$block findNet $name]
    set loads 0
    set driver {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && ![string match *antenna* [$master getName]]} {
        incr loads
      }
    }
    dict set nets $name $loads
    if {$driver eq {}} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {_(buf|inv|lgcp|slgcp)_} $master]} {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin in {A CLK}} {
          lappend queue [[$iterm getNet] getName]
        }
      }
    }
  }
  return $nets
}

set sinks {}
foreach clock [dict keys $clocks] {
  lappend sinks {*}[dict get $clocks $clock flop_pins] {*}[dict get $clocks $clock macro_pins]
}
set nets [ncm_clock_nets $sinks]
set widest 0
set widest_net {}
dict for {name loads} $nets {
  if {$loads > $widest} {
    set widest $loads
    set widest_net $name
  }
}
puts "clock: largest fanout on the [dict size $nets] clock nets: $widest ($widest_net)"

# Checks
foreach clock [dict keys $clocks] {
  set skew [dict get $clocks $clock flops skew]
  ncm_check [expr {$skew <= $skew_limit}] [format "%s flip-flop skew %.3f ns within %.3f" $clock $skew $skew_limit]
}
ncm_check [expr {abs($difference) <= $balance_limit}] \
  [format "clk and axi_clk mean insertion %+.3f ns apart, within %.3f" $difference $balance_limit]
if {$corner eq "slow"} {
  set low [expr {$lead - $lead_tolerance}]
  set high [expr {$lead + $lead_tolerance}]
} else {
  set low 0.0
  set high [expr {$lead + $lead_tolerance}]
}
dict for {name value} $leads {
  if {$value < $low || $value > $high} {
    ncm_check 0 [format "%s leads its read registers by %.3f ns, outside %.3f to %.3f" $name $value $low $high]
  }
}
if {[dict size $leads]} {
  set margin [expr {min([tcl::mathfunc::min {*}[dict values $leads]] - $low, $high - [tcl::mathfunc::max {*}[dict values $leads]])}]
  puts [format "clock: macro lead margin %.3f ns to the window %.3f to %.3f" $margin $low $high]
  ncm_check [expr {[tcl::mathfunc::min {*}[dict values $leads]] >= $low && [tcl::mathfunc::max {*}[dict values $leads]] <= $high}] \
    [format "%d macro clock pins lead their read registers by %.3f to %.3f ns" [dict size $leads] $low $high]
}
if {$corner eq $slew_corner} {
  dict for {clock kinds} $clocks {
    foreach kind {flops macros} {
      set figures [dict get $kinds $kind]
      if {$figures ne {}} {
        set slew [dict get $figures slew]
        ncm_check [expr {$slew <= $slew_limit}] [format "%s %s clock slew %.3f ns within %.3f" $clock $kind $slew $slew_limit]
      }
    }
  }
}
ncm_check [expr {$widest <= $fanout_limit}] "clock net fanout $widest within $fanout_limit"

if {[llength $failures]} {
  puts "clock: $corner corner FAILED [llength $failures] checks"
  exit 1
}
puts "clock: $corner corner passed"
