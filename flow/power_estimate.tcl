# Power at placement with a workload's activity

set corner slow
set database $::env(NCM_ESTIMATE_DB)
set activity_file $::env(NCM_ESTIMATE_ACTIVITY)
set output $::env(NCM_ESTIMATE_DIR)
set clock_slew $::env(NCM_ESTIMATE_CLOCK_SLEW)
set data_pins A_DIN*
set macro_pattern RM_IHPSG13_1P_*

proc ncm_fail {message} {
  puts "power estimate: FAIL  $message"
  exit 1
}

foreach file [list $database $activity_file] {
  if {![file isfile $file]} {
    ncm_fail "$file is missing"
  }
}
file mkdir $output

# Design at the slow corner on placement wires
# The clocks stay ideal, as in placement: no tree is built yet, so the ports
# drive every clock pin that no gate serves.
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $database
read_sdc $::env(NCM_MODE_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
puts "power estimate: $corner corner, $database, placement parasitics"

# Give the ideal clocks the slew of the tree to come
set_clock_transition $clock_slew [all_clocks]
puts "power estimate: ideal clocks with a slew of $clock_slew ns"

# Read the activity
# The file sets one array element a pin, named instance.pin with the
# hierarchy in the instance's name, and ends with the loop that applies
# them. The settings are read, not sourced, so that nothing else in the
# file runs.
set pattern {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$}
set settings {}
set trailer 0
set in [open $activity_file]
set number 0
while {[gets $in line] >= 0} {
  incr number
  if {[regexp $pattern $line -> name rate duty]} {
    if {$trailer} {
      ncm_fail "$activity_file:$number: a setting after the loop at line $trailer"
    }
    if {![string is double -strict $rate] || ![string is double -strict $duty]} {
      ncm_fail "$activity_file:$number: unparsed figures in '[string range $line 0 79]'"
    }
    lappend settings [string map {\\ {}} $name] $rate $duty
    continue
  }
  if {[llength $settings] && [string match "foreach *" $line]} {
    set trailer $number
    continue
  }
  if {!$trailer || [string match "set *" $line]} {
    ncm_fail "$activity_file:$number: unparsed line '[string range $line 0 79]'"
  }
}
close $in
set count [expr {[llength $settings] / 3}]
if {!$count} {
  ncm_fail "$activity_file: no activity settings"
}
puts "power estimate: $count settings in $activity_file"

# Apply it pin by pin
# The rates are transitions per second, and the command takes them per
# unit of time. A pin of the routed layout that the placement lacks belongs
# to a cell that came later: the tree, hold buffers, spares, fill. A pin
# whose instance is here but not the pin itself would mean another netlist.
set block [ord::get_db_block]
set second [sta::time_ui_sta 1.0]
set applied 0
set later 0
set foreign {}
set clock_rates {}
foreach {name rate duty} $settings {
  set dot [string last . $name]
  if {$dot < 0} {
    set path $name
    set instance {}
  } else {
    set instance [string range $name 0 [expr {$dot - 1}]]
    set path "$instance/[string range $name [expr {$dot + 1}] end]"
  }
  set pin [sta::find_pin $path]
  if {$pin ne "NULL" && $pin ne ""} {
    set_power_activity -pins $pin -density [expr {$rate * $second}] -duty $duty
    if {$name in {clk axi_clk}} {
      dict set clock_rates $name $rate
    }
    incr applied
  } elseif {$instance ne "" && [$block findInst $instance] eq "NULL"} {
    incr later
  } else {
    lappend foreign $name
  }
}
if {[llength $foreign]} {
  ncm_fail "[llength $foreign] pins of the activity are not in the placement, first [lindex $foreign 0]"
}
puts "power estimate: $applied pins set, $later pins of cells that the placement does not hold"

# Record what the run read
set out [open $output/run.txt w]
puts $out "database\t[file normalize $database]"
puts $out "activity\t[file normalize $activity_file]"
puts $out "activity_bytes\t[file size $activity_file]"
puts $out "clock_slew_ns\t$clock_slew"
puts $out "settings\t$count"
puts $out "applied\t$applied"
puts $out "later\t$later"
close $out

# Check the unit of the rates on the clocks: transitions per second, two a
# period
foreach clock {clk axi_clk} {
  if {![dict exists $clock_rates $clock]} {
    ncm_fail "no activity for the clock port $clock"
  }
  set expected [expr {2.0 / ([get_property [get_clocks $clock] period] * 1e-9)}]
  set rate [dict get $clock_rates $clock]
  if {abs($rate - $expected) > 1e-3 * $expected} {
    ncm_fail [format "%s toggles %.4g times a second in the activity, its period gives %.4g" $clock $rate $expected]
  }
}

# Instances
proc ncm_write_instances {file instances} {
  set out [open $file w]
  puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach instance $instances {
    lassign [sta::instance_power $instance [sta::cmd_scene]] internal switching leakage total
    puts $out [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" [get_full_name $instance] \
      [get_property $instance ref_name] $internal $switching $leakage $total]
  }
  close $out
}

set instances [get_cells *]
report_power -corner $corner
ncm_write_instances $output/instances.tsv $instances
puts "power estimate: wrote $output/instances.tsv, [llength $instances] instances"

# Nets that the ports drive
# No cell carries their switching. At placement the clock ports drive the
# ungated clock pins directly, which the tree will take over, and the
# placement's estimate gives the clock nets no wire.
set library [lindex [get_libs *] 0]
set supply [sta::OperatingConditions_voltage [sta::LibertyLibrary_default_operating_conditions $library]]
set out [open $output/ports.tsv w]
puts $out "port\tpin_capacitance_f\twire_capacitance_f\tdensity\tduty\tswitching_w"
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set pins [sta::Net_pin_capacitance $net [sta::cmd_scene] max]
  set wire [sta::Net_wire_capacitance $net [sta::cmd_scene] max]
  lassign [get_property [sta::find_pin $name] activity] density duty
  puts $out [format "%s\t%.6e\t%.6e\t%.6e\t%.6f\t%.6e" $name $pins $wire $density $duty \
    [expr {0.5 * ($pins + $wire) * $supply * $supply * $density}]]
}
close $out
puts "power estimate: wrote $output/ports.tsv at $supply V"

# Macro data pins
# The macros' power again with their data pins held still: the difference is
# what the data pins cost.
set macros [get_cells -filter "ref_name =~ $macro_pattern" *]
set pins [get_pins -of_objects $macros -filter "lib_pin_name =~ $data_pins"]
if {![llength $pins]} {
  ncm_fail "no macro pin matches $data_pins"
}
set_power_activity -pins $pins -density 0 -duty 0
ncm_write_instances $output/macros_held.tsv $macros
puts "power estimate: wrote $output/macros_held.tsv, [llength $macros] macros with [llength $pins] data pins held"

# Connections, for the attribution by change
set out [open $output/pins.tsv w]
puts $out "instance\tpin\tnet"
set connected 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out "$name\t[[$iterm getMTerm] getName]\t[string map {\\ {}} [$net getName]]"
    incr connected
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out "port:[$bterm getIoType]\t[$bterm getName]\t[string map {\\ {}} [$net getName]]"
}
close $out
puts "power estimate: wrote $output/pins.tsv, $connected instance pins on signal nets"
puts "power estimate: done"
