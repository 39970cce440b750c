# Detailed placement

source [file join [file dirname [info script]] load.tcl]
set flow_dir [file dirname [info script]]
source [file join $flow_dir constraints.tcl]
source [file join $flow_dir port_buffers.tcl]

# Put a buffer on every port that switches, ahead of repair, which keeps them
buffer_every_port
place_port_buffers

# Keep repair off the nets from the pins
keep_port_nets

# Buffer the long and heavy nets, the scan enable among them. The lane outputs are
# left alone: a scan load far away would get a buffer in front of one bit's port, and
# the clock tree stage moves those loads behind tap buffers.
source [file join $flow_dir clock_nets.tcl]
set lane_output_nets [lane_nets]
foreach net $lane_output_nets {
  set_dont_touch $net
}
estimate_parasitics -placement
repair_design
foreach net $lane_output_nets {
  unset_dont_touch $net
}

# Legalize
detailed_placement
hold_port_buffers LOCKED
improve_placement
hold_port_buffers PLACED
check_placement -verbose
report_port_buffers ports
set cells_legalized 1

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $results/timing.txt
report_checks -path_delay max >> $results/timing.txt
report_worst_slack -max
report_tns
report_design_area

# Stop on untimed ends, misplaced macros and open supplies
source [file join $flow_dir place_checks.tcl]

# Save the placement
write_db $results/$design.odb
write_def $results/$design.def
puts "detail: wrote $results/$design.odb"
