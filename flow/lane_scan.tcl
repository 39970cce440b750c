# Lane scan inputs

# Pad the scan inputs on the lane registers' outputs that miss hold, since the lane
# outputs are held out of repair from here on
set padded 0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lassign [lane_parts $lane] inverter registers data_nets
  foreach net $data_nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "SI"} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/SI]
      if {[get_property $pin slack_min] < $hold_margin} {
        insert_buffer -buffer_cell $lane_delay_buffer -load_pins $pin \
          -buffer_name lane${lane}_scan_delay -net_name lane${lane}_scan_delay
        incr padded
      }
    }
  }
}
estimate_parasitics -placement
puts "lanes: $padded scan inputs on lane outputs padded for hold"
