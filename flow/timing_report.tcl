# Timing report of the routed layout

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
    error "$stage_name: no timed $side path outside the lanes"
  }
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "$stage_name: cannot read the worst $side slack outside the lanes, got $slack"
  }
  dict set core_slack $side [list $slack [get_full_name [get_property $path_end endpoint]] [llength $paths] $total]
}
lassign [dict get $core_slack max] setup setup_end setup_misses setup_total
lassign [dict get $core_slack min] hold hold_end hold_misses hold_total
puts [format "$stage_name: core paths, worst setup %+.1f ps at %s, hold %+.1f ps at %s" $setup $setup_end $hold $hold_end]
puts [format "$stage_name: core paths, %d setup and %d hold ends below zero, %.1f and %.1f ps in all" \
  $setup_misses $hold_misses $setup_total $hold_total]
set lane_setup [tcl::mathfunc::min {*}[lmap row $lane_rows {lindex $row 2}]]
set lane_hold [tcl::mathfunc::min {*}[lmap row $lane_rows {lindex $row 8}]]
set tool_setup [tcl::mathfunc::min {*}[lmap row $lane_rows {lindex $row 1}]]
set tool_hold [tcl::mathfunc::min {*}[lmap row $lane_rows {lindex $row 7}]]
puts [format "$stage_name: lanes with the whole clock path credit, worst setup %+.1f ps, hold %+.1f ps (the tool's %+.1f and %+.1f, see lanes.txt)" \
  $lane_setup $lane_hold $tool_setup $tool_hold]
