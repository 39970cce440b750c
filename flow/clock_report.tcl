# Clock tree report

# Report latency and skew of the register trees
report_clock_latency -clock {core_clk cfg_clk rx_clk} > $results/clock_latency.txt
report_clock_skew -clock {core_clk cfg_clk rx_clk} >> $results/clock_latency.txt
report_clock_skew -hold -clock {core_clk cfg_clk rx_clk} >> $results/clock_latency.txt
set report_file [open $results/clock_latency.txt]
foreach line [split [read $report_file] "\n"] {
  if {[string trim $line] ne ""} {
    puts "clock: $line"
  }
}
close $report_file

# Report each lane's window and the arrival of its forwarded clock at the pin
set lane_report [open $results/lanes.txt w]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lassign [lane_slacks $lane] setup hold
  set clock_port [get_ports lane${lane}_clk]
  set early [get_property $clock_port arrival_min]
  set late [get_property $clock_port arrival_max]
  puts $lane_report "lane $lane setup [format %.1f $setup] hold [format %.1f $hold] clock_early [format %.1f $early] clock_late [format %.1f $late]"
  puts "lanes: lane $lane, setup [format %.1f $setup] hold [format %.1f $hold] ps at the pins, clock at [format %.1f $early] to [format %.1f $late] ps"
}
close $lane_report
report_checks -to [get_ports lane0_data*] -path_delay max -format full_clock_expanded > $results/lane0_path.txt
report_checks -to [get_ports lane0_data*] -path_delay min -format full_clock_expanded >> $results/lane0_path.txt
