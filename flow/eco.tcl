# Routed repair

source [file join [file dirname [info script]] load.tcl]
set flow_dir [file dirname [info script]]
source [file join $flow_dir route_retry.tcl]
source [file join $flow_dir clock_nets.tcl]
source [file join $flow_dir port_buffers.tcl]
source [file join $flow_dir recover.tcl]

# Time on the extracted wires at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}
set ::clock_tree_built 1
source [file join $flow_dir constraints.tcl]
foreach net [lane_nets] {
  set_dont_touch $net
}
foreach cell [lane_cells] {
  set_dont_touch $cell
}

# Keep repair off the nets from the pins
keep_port_nets
report_worst_slack -max
report_worst_slack -min

# Repair in rounds: the first repairs slew, load, setup and hold and gives slack back
# as power, and each further round, up to eco_rounds, repairs slew and load on the
# extracted routes of the round before, where a new route ran long round a crowded place
set round 1
while 1 {
  # Note each cell's place and master and each net's pins before the repair
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
  }

  # Repair slew, capacitance, setup and hold
  global_route -start_incremental
  if {$round > 1} {
    repair_design -slew_margin $eco_late_margin -cap_margin $eco_late_margin
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
  } else {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

    # Size up the hold buffers that now drive near a limit, then pad the ends that lost hold
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

    # Give the setup slack beyond a margin back as power: smaller and slower cells where
    # paths have slack to spare, then hold again on the changed paths
    if {$eco_recover_power} {
      repair_timing -recover_power $recover_power_percent -setup_margin $recover_setup_margin
    }
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
  }
  report_worst_slack -max
  report_worst_slack -min

  # Legalize the new and resized cells alone
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Fill again ahead of routing, as in the first route
  filler_placement $filler_cells
  global_connect
  check_placement -verbose

  # Drop the wires of every net whose pins changed or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* $name]} {
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: [dict size $touched] nets touched, $destroyed wires dropped"

  # Route the changes
  global_route -end_incremental
  detailed_route -output_drc $results/route_drc.rpt -verbose 1
  set markers [route_again $results/route_drc.rpt $route_retry_rounds]
  puts "eco: $markers markers left by the router"
  if {$markers > 0} {
    error "eco: $markers markers left by the router"
  }
  global_connect
  set wiring_faults [check_wiring]
  puts "eco: $wiring_faults wiring faults"
  if {$wiring_faults > 0} {
    error "eco: $wiring_faults wiring faults"
  }


  # Extract the new routes, and stop unless they break a slew or load limit
  if {$round >= $eco_rounds} {
    break
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/round_$round.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $results/round_$round.spef
  }
  report_check_types -max_slew -max_capacitance -violators > $results/round_$round.txt
  set file [open $results/round_$round.txt]
  set misses [regexp -all {VIOLATED} [read $file]]
  close $file
  puts "eco: round $round leaves $misses slew and load misses on the extracted routes"
  if {$misses == 0} {
    break
  }
  incr round
}

# Save the repaired design, then extract it for the lane trim
write_db $results/$design.odb
write_def $results/$design.def
puts "eco: wrote $results/$design.odb"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$design.spef
puts "eco: wrote $results/$design.spef"
