# DEF of a stage's database
read_db $::env(NCM_DB)
write_def $::env(NCM_DEF)
puts "def: wrote $::env(NCM_DEF)"
