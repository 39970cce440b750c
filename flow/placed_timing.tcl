# Setup ends of a placed or routed stage

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] constraints.tcl]
estimate_parasitics -placement

# Write each register's clock, then every setup end below the bound between two cells
set out [open $::env(TIMING_TSV) w]
foreach clock {core_clk cfg_clk rx_clk} {
  foreach inst [all_registers -clock $clock -cells] {
    puts $out "sink\t$clock\t[get_full_name $inst]/CLK"
  }
}
set ends 0
foreach path [find_timing_paths -path_delay max -slack_max $::env(TIMING_BOUND) -group_path_count 1000000 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  if {[string first / $end] < 0 || [string first / $start] < 0} {
    continue
  }
  puts $out [format "slack\tmax\tsetup\t0\t%.6f\t%s\t%s" [expr {[get_property $path slack] / 1000.0}] $end $start]
  incr ends
}
close $out
write_verilog $::env(TIMING_NETLIST)
puts "timing: $ends setup ends between cells below $::env(TIMING_BOUND) ps in $::env(TIMING_TSV)"
report_worst_slack -max
