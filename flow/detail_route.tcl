# Detailed routing

source [file join [file dirname [info script]] load.tcl]
set flow_dir [file dirname [info script]]
source [file join $flow_dir route_retry.tcl]
set ::clock_tree_built 1
source [file join $flow_dir constraints.tcl]
read_guides $::env(INPUT_GUIDES)

# Fill the rows ahead of routing, so that the router sees the decaps' metal
filler_placement $filler_cells
global_connect
check_placement -verbose

# Route on the global routes' guides
detailed_route -output_drc $results/route_drc.rpt -verbose 1
set markers [route_again $results/route_drc.rpt $route_retry_rounds]
puts "route: $markers markers left by the router"
if {$markers > 0} {
  error "route: $markers markers left by the router"
}

# Check the antenna rules on the routed wires; the kit's technology LEF has none, so
# the count stays at zero whatever the wires
set antenna_count [check_antennas -report_file $results/antenna.txt]
puts "route: $antenna_count antenna violations on the routed wires"

# Count opens and shorts by metal alone
set wiring_faults [check_wiring]
puts "route: $wiring_faults wiring faults"
if {$wiring_faults > 0} {
  error "route: $wiring_faults wiring faults"
}

# Save the routed design, then extract it for the repair that follows. Extraction
# drops the router's patches, so it comes after the database is written.
write_db $results/$design.odb
write_def $results/$design.def
puts "route: wrote $results/$design.odb"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$design.spef
puts "route: wrote $results/$design.spef"
