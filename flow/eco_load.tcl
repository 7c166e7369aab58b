# Database of a spliced layout

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(NCM_ECO_DEF)
write_db $::env(NCM_ECO_DB)
puts "eco load: wrote $::env(NCM_ECO_DB)"
