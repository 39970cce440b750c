# Global routing

source [file join [file dirname [info script]] load.tcl]
set flow_dir [file dirname [info script]]
source [file join $flow_dir clock_nets.tcl]
source [file join $flow_dir port_buffers.tcl]
source [file join $flow_dir recover.tcl]

# Hold the port buffers beside their pins through the whole stage; the tree and
# repair steps moved one of them 9 um inward otherwise
hold_port_buffers LOCKED

# Keep repair off the nets from the pins
keep_port_nets

# Read the constraints on estimated wires, since the port budgets follow the tree
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
source [file join $flow_dir constraints.tcl]
foreach net [lane_nets] {
  set_dont_touch $net
}
foreach cell [lane_cells] {
  set_dont_touch $cell
}

# Leave room on the crowded lower layers for the detailed router
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route, and stop on any overflow
global_route -congestion_report_file $results/congestion.rpt -verbose
puts "route: global routes without overflow"

# Check the antenna rules on the global routes
set antenna_count [check_antennas -report_file $results/antenna.txt]
puts "route: $antenna_count antenna violations on the global routes"
if {$antenna_count > 0} {
  repair_antennas
  puts "route: [check_antennas] antenna violations after repair"
}

# Repair against the routed wires at both corners, then legalize and route the changes.
# The lane outputs stay as tuned, since two corners in one session mix the forwarded
# clocks' latencies.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $routed_hold_margin -max_buffer_percent $hold_buffer_percent

# Give setup slack beyond a margin back as power, unit by unit, ahead of detailed routing,
# so that the resized cells are routed once
if {[llength $route_recover_units] > 0} {
  recover_by_unit $route_recover_units
  repair_timing -hold -hold_margin $routed_hold_margin -max_buffer_percent $hold_buffer_percent
}
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $results/congestion_repair.rpt
check_placement -verbose
set cells_legalized 1

# Report timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end > $results/timing.txt
report_checks -path_delay min -group_path_count 5 -format end >> $results/timing.txt
report_checks -path_delay max >> $results/timing.txt
report_checks -path_delay min >> $results/timing.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
source [file join $flow_dir place_checks.tcl]

# Save the design and its guides
write_guides $results/$design.guide
hold_port_buffers PLACED
write_db $results/$design.odb
write_def $results/$design.def
puts "route: wrote $results/$design.odb"
