# Timing of a further mode

source [file join [file dirname [info script]] load.tcl]
set flow_dir [file dirname [info script]]
set mode $::env(MODE_NAME)
read_spef $::env(INPUT_SPEF)
set ::clock_tree_built 1
source [file join $flow_dir constraints.tcl]

# Report the mode's paths
report_checks -path_delay min -group_path_count 5 -format end > $results/timing_$mode.txt
report_checks -path_delay max -group_path_count 5 -format end >> $results/timing_$mode.txt
report_checks -path_delay min >> $results/timing_$mode.txt
report_checks -path_delay max >> $results/timing_$mode.txt
report_worst_slack -max
report_worst_slack -min

# Write the constraints as the timer holds them
write_sdc $results/${design}_$mode.sdc
puts "$mode: wrote $results/${design}_$mode.sdc"
