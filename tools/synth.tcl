# Synthesis of ncm

# Output folder, constraints and sources
lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]

# Libraries, macros last
puts "synth: reading libraries"
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Cells left to later steps
# Scan flops come in by swap after the floorplan, so none may stand in for a
# plain flop and a multiplexer here. Delay cells are for hold repair alone.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1
  sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}

# Registers as written
# Per-lane copies of pipeline registers are equal from reset on and would be
# joined into one flop that drives the whole die; keep every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_thread_count $threads

# Design and constraints
puts "synth: reading [llength $sources] sources"
read_rtl -top ncm -parameter LANES=4 {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the instantiated clock gates, also those held open
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "synth: keeping [llength $gates] clock gates"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build, with the inner stages that guide the equivalence check
puts "synth: building"
synthesize -effort medium -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 10 > $out_dir/paths.txt
write_netlist $out_dir/ncm.v
puts "synth: wrote $out_dir/ncm.v"
