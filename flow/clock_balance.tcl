# Config and core tree balance

# Delay the earlier of the two trees at its root until the mean register arrivals
# agree within the tolerance. The config clock comes from the clock generator at the
# same edge as the core clock, so a difference here is skew on every crossing.
set balance_net(core_clk) [[$block findBTerm core_clk] getNet]
set balance_net(cfg_clk) [[$block findBTerm cfg_clk] getNet]
for {set step 0} {$step < $clock_balance_steps} {incr step} {
  set core_mean [mean_clock_arrival core_clk]
  set cfg_mean [mean_clock_arrival cfg_clk]
  set difference [expr {$core_mean - $cfg_mean}]
  puts "balance: core_clk mean [format %.1f $core_mean], cfg_clk mean [format %.1f $cfg_mean]"
  if {abs($difference) <= $clock_balance_tolerance} {
    break
  }
  set early [expr {$difference > 0 ? "cfg_clk" : "core_clk"}]
  insert_buffer -buffer_cell $clock_balance_buffer -net [$balance_net($early) getName] \
    -buffer_name ${early}_balance -net_name ${early}_balance
  estimate_parasitics -placement
}
puts "balance: core_clk and cfg_clk means [format %.1f $difference] apart after $step buffers"
