# Chaozhou-NCM constraints

# Clock periods
# A revision's sign-off configuration may give other periods as variables of
# its modes. Sign-off sets them in Tcl, and the flow passes them on in the
# environment.
foreach name {clk_period axi_clk_period transition_period} {
  if {![info exists $name] && [info exists ::env($name)]} {
    set $name $::env($name)
  }
}
if {![info exists clk_period]} {
  set clk_period 6.510
}
if {![info exists axi_clk_period]} {
  set axi_clk_period 13.020
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_clk_period [get_ports axi_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Skew between the clock pins
# The chip makes axi_clk from clk and may deliver its rising edge up to
# 0.2 ns before or after clk's at the pins, so every path between the two
# clocks takes that on top of the uncertainty within one clock.
set pin_skew 0.2
foreach {launch capture} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -setup [expr {0.2 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold [expr {0.05 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Transition limits
# The speed grade bounds every transition, in every mode, from the period
# of clk in operation (transition_period). The cells' delay tables take
# input transitions of 0.0186 to 2.5074 ns, in points that about double from
# 0.174 ns on. Data nets stay within the largest point up to an eighth of
# that period and clock nets within the largest up to a sixteenth, where
# the tables are still dense and a slow edge costs the next cell little.
if {[info exists transition_period]} {
  set table_points {0.0186 0.0966 0.174 0.3294 0.6408 1.263 2.5074}
  set data_transition 0.0
  set clock_transition 0.0
  foreach point $table_points {
    if {$point <= $transition_period / 8.0} {
      set data_transition $point
    }
    if {$point <= $transition_period / 16.0} {
      set clock_transition $point
    }
  }
  set_max_transition $data_transition [current_design]
  set_max_transition -clock_path $clock_transition [all_clocks]
}

# Drivers and loads
# The block's timing views leave the input drivers out (driving_cells 0):
# the parent drives these pins with its own cells, and a timing model must
# not count a driver into its arcs.
if {![info exists driving_cells]} {
  set driving_cells 1
}
if {$driving_cells} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# RE link
set re_inputs [get_ports {re_valid re_i* re_q* re_subframe* re_subcarrier*}]
set_input_delay {*}$core_outside -max 2.9 $re_inputs
set_input_delay {*}$core_outside -min 0.0 $re_inputs
set_output_delay {*}$core_outside -max 2.9 [get_ports re_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports re_ready]

# AXI4-Lite slave and interrupt
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [concat [get_ports s_axi_* -filter "direction == output"] [get_ports irq_done]]
set_input_delay {*}$axi_outside -max 5.2 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 5.2 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Scan chains
set scan_budget [expr {0.2 * $clk_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# Resets
# In operation (test_mode 0) each reset pin drives only the first flip-flop
# of its domain's two-flop synchronizer, which samples it on that domain's
# clock. The synchronizer's output asserts and releases on clock edges, and
# its recovery and removal at the registers are timed. In shift (test_mode 1)
# the synchronizer's bypass passes the pin straight to the reset of every
# register in its domain, and the tester holds it for whole shift cycles.
# The pin itself keeps no clock in either mode, so bound its wires to two
# clk periods instead of timing them against a clock, and check no hold.
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
