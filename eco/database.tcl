# ECO layout database

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_DB)
puts "eco_views: wrote $::env(ECO_DB) from $::env(ECO_DEF)"
