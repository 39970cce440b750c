# ECO layout database and netlist

source [file join [file dirname [info script]] .. flow settings.tcl]
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_DB)
write_verilog -remove_cells $physical_cells $::env(ECO_NETLIST)
puts "eco_views: wrote $::env(ECO_DB) and $::env(ECO_NETLIST) from $::env(ECO_DEF)"
