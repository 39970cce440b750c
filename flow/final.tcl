# Final database and hand-off files

source [file join [file dirname [info script]] load.tcl]
set flow_dir [file dirname [info script]]
source [file join $flow_dir clock_nets.tcl]
source [file join $flow_dir port_buffers.tcl]

# Pull the V7 arrays back from M7 line ends
source [file join $flow_dir via_ends.tcl]

# Save the database, DEF and netlist ahead of extraction, which drops the router's patches
write_db $results/$design.odb
write_def $results/$design.def
write_verilog -remove_cells $physical_cells $results/$design.v
puts "final: wrote $results/$design.odb, .def and .v"

# Extract the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$design.spef
read_spef $results/$design.spef
puts "final: wrote $results/$design.spef"

# Read the functional constraints on the extracted wires, so that the port budgets
# refer to the register nearest the mean arrival of the routed tree
set ::clock_tree_built 1
source [file join $flow_dir constraints.tcl]
write_sdc $results/${design}_func.sdc
puts "final: wrote $results/${design}_func.sdc"

# Report trees and lanes at the slow corner
source [file join $flow_dir clock_report.tcl]

# Report the core paths and the lanes
set stage_name final
source [file join $flow_dir timing_report.tcl]
report_design_area

# Count the ports that meet logic with no buffer between, which repair may have caused
set unbuffered [unbuffered_ports 1]
puts "final: [llength $unbuffered] ports without a buffer [lmap bterm [lrange $unbuffered 0 9] {$bterm getName}]"

# Stop where a pin's only cell is not its port buffer within reach
if {[report_port_buffers final] > 0} {
  error "final: a pin's first or last cell is not its port buffer within $port_buffer_reach um"
}
puts "final: timing in $results/timing.txt"
