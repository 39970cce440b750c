# Global placement

source [file join [file dirname [info script]] load.tcl]
set flow_dir [file dirname [info script]]
source [file join $flow_dir constraints.tcl]

# Place once to learn where the flops sit
global_placement -density $place_density
puts "place: first placement done"

# Put the spare cells over the logic, then stitch the scan chains by location
source [file join $flow_dir netlist_trace.tcl]
source [file join $flow_dir spares.tcl]
source [file join $flow_dir scan_stitch.tcl]

# Place again from the first placement, driven by timing; this also buffers and sizes.
# The lane outputs are left alone: a scan load far away would get a buffer in front of
# one bit's port, and the clock tree stage moves those loads behind tap buffers.
source [file join $flow_dir clock_nets.tcl]
set lane_output_nets [lane_nets]
foreach net $lane_output_nets {
  set_dont_touch $net
}
global_placement -timing_driven -incremental -density $place_density
foreach net $lane_output_nets {
  unset_dont_touch $net
}
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Stop on untimed ends, misplaced macros and open supplies
source [file join $flow_dir place_checks.tcl]

# Save the placement
write_db $results/$design.odb
write_def $results/$design.def
puts "place: wrote $results/$design.odb"
