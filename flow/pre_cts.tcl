# Before the clock tree

# Macro clock pins ahead of their registers
# The tree builder ignores a pin's latency unless -latency_as_skew is given
# (CTS_ARGS); it then builds the latency as skew and takes it off again, so
# these pins come out early by the lead and are timed as built.
# A revision that builds its lead after the tree asks none here: a latency
# of zero on a pin would still time that pin as ideal.
set lead $::env(NCM_MACRO_CLOCK_LEAD)
set pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "name == A_CLK"]
if {![llength $pins]} {
  error "cts: no macro clock pins found"
}
if {$lead != 0} {
  set_clock_latency [expr {-$lead}] $pins
  puts [format "cts: %d macro clock pins to lead their registers by %.2f ns" [llength $pins] $lead]
} else {
  puts [format "cts: %d macro clock pins left to the tree" [llength $pins]]
}
