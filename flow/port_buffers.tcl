# Port buffers

# Return the ports that switch and still meet logic on their own net. Lane outputs
# may end on their inverter, and constant or unread ports are left out. Clock inputs
# count only once their trees stand.
proc unbuffered_ports {with_clocks} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set pattern {^(BUF|CKBUF)}
    if {[regexp {^lane\d+_(data|ctrl|clk)} $name]} {
      set pattern {^(BUF|CKBUF|INV|CKINV)}
    }
    if {!$with_clocks && [sta::is_clock_src [sta::get_port_pin [get_ports $name]]]} {
      continue
    }
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $masters] == 0 || [regexp {^TIE} [lindex $masters 0]]} {
      continue
    }
    foreach master_name $masters {
      if {![regexp $pattern $master_name]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# Buffer the ports, keeping each lane bit and lane clock on its register, inverter and pin
proc buffer_every_port {} {
  set before {}
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] 1
  }
  set lane_nets [get_nets -quiet -of_objects [get_ports {lane*_data* lane*_ctrl* lane*_clk}]]
  set_dont_touch $lane_nets
  buffer_ports -inputs -outputs
  unset_dont_touch $lane_nets

  # Buffer inputs that buffer_ports leaves, such as those under case analysis
  set inserted 0
  foreach bterm [unbuffered_ports 0] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set name [port_buffer_name [$bterm getName]]
    insert_buffer -buffer_cell $::port_buffer_cell -net [get_full_name [get_nets -of_objects [get_ports [$bterm getName]]]] \
      -buffer_name $name -net_name ${name}_net
    incr inserted
  }
  puts "ports: $inserted inputs buffered one by one"

  # Keep the port buffers as they are, the new ones and those that placement put alone on
  # a port. Setup repair otherwise swaps some for inverter pairs.
  set kept {}
  foreach inst [$::block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set kept $inst 1
    }
  }
  foreach bterm [$::block getBTerms] {
    if {![buffered_port $bterm]} {
      continue
    }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] == 1 && [regexp {^(BUF|CKBUF)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      dict set kept [[lindex $iterms 0] getInst] 1
    }
  }

  foreach inst [dict keys $kept] {
    $inst setDoNotTouch 1
  }
  puts "ports: [dict size $kept] port buffers kept from repair"

  # Name each port buffer after its pin, so that later stages and the checks of the
  # DEF can tell it from a repair or hold buffer on the same net
  set named 0
  foreach bterm [$::block getBTerms] {
    if {![buffered_port $bterm]} {
      continue
    }
    set iterms [[$bterm getNet] getITerms]
    set inst [[lindex $iterms 0] getInst]
    if {[llength $iterms] == 1 && [dict exists $kept $inst]} {
      set name [port_buffer_name [$bterm getName]]
      if {[$inst getName] ne $name && ![$inst rename $name]} {
        error "ports: can't name [$inst getName] $name"
      }
      incr named
    }
  }
  puts "ports: $named port buffers named after their pins"

  # Stop on a port left without a buffer
  set left [unbuffered_ports 0]
  if {[llength $left] > 0} {
    error "ports: [llength $left] ports meet logic without a buffer, such as [lmap bterm [lrange $left 0 4] {$bterm getName}]"
  }
}

# Name of the buffer of a port
proc port_buffer_name {port} {
  return "[regsub -all {\W} $port _]_port"
}

# Tell whether a port has a buffer of its own: every signal port but the lanes, the
# clocks and those that are constant or unread
proc buffered_port {bterm} {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [regexp {^lane\d+_} $name]
      || [sta::is_clock_src [sta::get_port_pin [get_ports $name]]]} {
    return 0
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0 || [regexp {^TIE} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    return 0
  }
  return 1
}

# Return each port buffer with its port
proc port_buffer_cells {} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {![buffered_port $bterm]} {
      continue
    }
    set inst [$::block findInst [port_buffer_name [$bterm getName]]]
    if {$inst ne "NULL"} {
      lappend found [list $inst $bterm]
    }
  }
  return $found
}

# Keep the nets between the pins and their port buffers out of repair, so that a
# hold buffer can only go behind a port buffer, never between it and its pin
proc keep_port_nets {} {
  set nets [lmap pair [port_buffer_cells] {get_nets [[[lindex $pair 1] getNet] getName]}]
  set_dont_touch $nets
  puts "ports: [llength $nets] nets from pin to port buffer kept from repair"
}

# Move each port buffer to its pin. A timing model shows a pin as the load it drives,
# so the wire from pin to buffer must be short, whatever the placer chose for the
# buffer before it was a port buffer.
proc place_port_buffers {} {
  set core [$::block getCoreArea]
  foreach pair [port_buffer_cells] {
    lassign $pair inst bterm
    set master [$inst getMaster]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
    set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "ports: [llength [port_buffer_cells]] port buffers moved to their pins"
}

# Hold the port buffers beside their pins, or free them again. The placer's wire
# length pass otherwise drew some of them 28 um inward.
proc hold_port_buffers {status} {
  foreach pair [port_buffer_cells] {
    [lindex $pair 0] setPlacementStatus $status
  }
}

# Return the port buffer farthest from its pin, and the ports whose first or last cell
# is not their own port buffer
proc port_buffer_distance {} {
  set dbu [$::block getDefUnits]
  set worst 0
  set where ""
  set faults {}
  foreach bterm [$::block getBTerms] {
    if {![buffered_port $bterm]} {
      continue
    }
    set name [$bterm getName]
    set iterms [[$bterm getNet] getITerms]
    set inst [[lindex $iterms 0] getInst]
    if {[llength $iterms] != 1 || [$inst getName] ne [port_buffer_name $name]} {
      lappend faults "$name ([$inst getName])"
      continue
    }
    set box [$bterm getBBox]
    set inst_box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax] - [$inst_box xMin] - [$inst_box xMax]) / 2.0)
      + abs(([$box yMin] + [$box yMax] - [$inst_box yMin] - [$inst_box yMax]) / 2.0)) / $dbu}]
    if {$distance > $worst} {
      set worst $distance
      set where "$name to [$inst getName]"
    }
  }
  return [list $worst $where $faults]
}

# Report the farthest port buffer and the pins without their own, and return the count
# of faults against the bound
proc report_port_buffers {stage} {
  lassign [port_buffer_distance] distance where faults
  puts "$stage: farthest port buffer [format %.2f $distance] um from its pin ($where), at most $::port_buffer_reach um"
  if {[llength $faults] > 0} {
    puts "$stage: [llength $faults] pins have another first or last cell than their port buffer, such as [lrange $faults 0 4]"
  }
  return [expr {[llength $faults] + ($distance > $::port_buffer_reach)}]
}
