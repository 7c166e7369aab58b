# Synthesis of a metal change onto spare cells

# Output netlist, top module, spare cell types, sources
lassign $argv netlist top cells
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Map onto the spare gate types alone
# Every cell is barred, then the types that the spare clusters hold are
# freed again. Outputs equal to inputs become assigns, since a buffer there
# would take a spare for nothing.
set_dont_use -quiet *
unset_dont_use $cells
set_port_buffer -none
set_design_rules -same_polarity
set_thread_count 1

puts "eco synth: $top from [llength $sources] sources onto [llength $cells] cell types"
read_rtl -top $top {*}$sources
synthesize -effort high -goal area
report_cell_usage -flat
write_netlist -flat $netlist
puts "eco synth: wrote $netlist"
