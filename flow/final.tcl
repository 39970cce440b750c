# Final database and hand-off files

source [file join [file dirname [info script]] load.tcl]
set flow_dir [file dirname [info script]]
source [file join $flow_dir clock_nets.tcl]
source [file join $flow_dir port_buffers.tcl]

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

# Report the core paths, which are every path group but the lanes
set core_groups [lsearch -all -inline -not -glob [sta::path_group_names] lane*_clk]
report_checks -path_delay max -group_path_count 5 -format end -path_group $core_groups > $results/timing.txt
report_checks -path_delay min -group_path_count 5 -format end -path_group $core_groups >> $results/timing.txt
report_checks -path_delay max -path_group $core_groups >> $results/timing.txt
report_checks -path_delay min -path_group $core_groups >> $results/timing.txt

# Append the lanes with the whole credit of their shared clock path
set timing_file [open $results/timing.txt a]
puts $timing_file "Lane outputs"
puts $timing_file ""
set lane_file [open $results/lanes.txt]
puts -nonewline $timing_file [read $lane_file]
close $lane_file
close $timing_file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/drv.txt

# Sum up the core paths and the lanes
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -path_group $core_groups -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set total 0.0
  foreach path_end $paths {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  set path_end [lindex [find_timing_paths -path_delay $side -path_group $core_groups -sort_by_slack] 0]
  if {$path_end eq ""} {
    error "final: no timed $side path outside the lanes"
  }
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "final: cannot read the worst $side slack outside the lanes, got $slack"
  }
  dict set core_slack $side [list $slack [get_full_name [get_property $path_end endpoint]] [llength $paths] $total]
}
lassign [dict get $core_slack max] setup setup_end setup_misses setup_total
lassign [dict get $core_slack min] hold hold_end hold_misses hold_total
puts [format "final: core paths, worst setup %+.1f ps at %s, hold %+.1f ps at %s" $setup $setup_end $hold $hold_end]
puts [format "final: core paths, %d setup and %d hold ends below zero, %.1f and %.1f ps in all" \
  $setup_misses $hold_misses $setup_total $hold_total]
set lane_setup [tcl::mathfunc::min {*}[lmap row $lane_rows {lindex $row 2}]]
set lane_hold [tcl::mathfunc::min {*}[lmap row $lane_rows {lindex $row 8}]]
set tool_setup [tcl::mathfunc::min {*}[lmap row $lane_rows {lindex $row 1}]]
set tool_hold [tcl::mathfunc::min {*}[lmap row $lane_rows {lindex $row 7}]]
puts [format "final: lanes with the whole clock path credit, worst setup %+.1f ps, hold %+.1f ps (the tool's %+.1f and %+.1f, see lanes.txt)" \
  $lane_setup $lane_hold $tool_setup $tool_hold]
report_design_area

# Count the ports that meet logic with no buffer between, which repair may have caused
set unbuffered [unbuffered_ports 1]
puts "final: [llength $unbuffered] ports without a buffer [lmap bterm [lrange $unbuffered 0 9] {$bterm getName}]"
puts "final: timing in $results/timing.txt"
