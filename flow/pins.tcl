# Pin placement

proc ports_like {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc bus_bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Give each group of ports its edge and stretch as the level's plan lays them out
source [file join $flow_dir pins_$floorplan_plan.tcl]

# Place the pins, or keep those of a frozen pin placement
if {[info exists frozen_pins]} {
  source [file join $flow_dir $frozen_pins]
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "pins: [llength $unplaced] ports have no place in $frozen_pins, such as [lindex $unplaced 0]"
  }
  puts "pins: [llength [$block getBTerms]] ports placed as $frozen_pins gives them"
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -write_pin_placement $results/pins.tcl
}
