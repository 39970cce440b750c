# Lane scan taps

# Drive every scan input on a lane register's output through a buffer beside the register.
# The scan wire to the next register in the chain then loads no lane output, so the bits
# of a lane leave their registers together, and a shift path into a register on another
# clock leaf starts with the buffer's delay on a net that hold repair may pad.
set units [$block getDbUnitsPerMicron]
set tapped 0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lassign [lane_parts $lane] inverter registers data_nets
  foreach net $data_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_register [$driver getInst]]} {
      continue
    }
    lassign [iterm_center $driver] x y
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "SI"} {
        continue
      }
      insert_buffer -buffer_cell $lane_scan_buffer -load_pins [get_pins [[$iterm getInst] getName]/SI] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name lane${lane}_scan_tap -net_name lane${lane}_scan_tap
      incr tapped
    }
  }
}
estimate_parasitics -placement
puts "lanes: $tapped scan inputs on lane outputs moved behind a tap buffer"
