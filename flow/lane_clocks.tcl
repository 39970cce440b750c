# Lane clock forwarding

# Delay each lane clock ahead of its inverter until its data sits in the middle of
# the window. A delay cell moves the window by about its own delay, so cells are
# added while the imbalance exceeds half of that. The last cell then takes the size
# and threshold that leave the window most even.
set db [ord::get_db]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lassign [lane_parts $lane] inverter registers data_nets
  unset_dont_touch [get_cells [$inverter getName]]
  set inverter_input [get_pins [$inverter getName]/A]
  set added 0
  set last ""
  while {1} {
    lassign [lane_slacks $lane] setup hold
    set imbalance [expr {($hold - $setup) / 2.0}]
    if {$imbalance < $lane_delay_step / 2.0 || $added >= $lane_delay_limit} {
      break
    }
    lassign [iterm_center [$inverter findITerm A]] x y
    set last [insert_buffer -buffer_cell $lane_delay_buffer -load_pins $inverter_input \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name lane${lane}_clk_delay -net_name lane${lane}_clk_delay]
    estimate_parasitics -placement
    incr added
  }

  # Trim with the last cell
  if {$last ne ""} {
    set cell [$block findInst [get_full_name $last]]
    set best [list [expr {abs($imbalance)}] [[$cell getMaster] getName]]
    foreach master_name $lane_trim_cells {
      $cell swapMaster [$db findMaster $master_name]
      estimate_parasitics -placement
      lassign [lane_slacks $lane] setup hold
      set uneven [expr {abs($hold - $setup) / 2.0}]
      if {$uneven < [lindex $best 0]} {
        set best [list $uneven $master_name]
      }
    }
    $cell swapMaster [$db findMaster [lindex $best 1]]
    estimate_parasitics -placement
  }
  lassign [lane_slacks $lane] setup hold
  puts "lanes: lane $lane, $added delay cells, setup [format %.1f $setup] hold [format %.1f $hold] ps at the pins"
}
