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
    set name [regsub -all {\W} [$bterm getName] _]
    insert_buffer -buffer_cell $::port_buffer_cell -net [get_full_name [get_nets -of_objects [get_ports [$bterm getName]]]] \
      -buffer_name ${name}_port -net_name ${name}_port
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
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [regexp {^lane\d+_} $name] || [sta::is_clock_src [sta::get_port_pin [get_ports $name]]]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^(BUF|CKBUF)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      dict set kept [[lindex $iterms 0] getInst] 1
    }
  }
  foreach inst [dict keys $kept] {
    $inst setDoNotTouch 1
  }
  set kept [dict size $kept]
  puts "ports: $kept port buffers kept from repair"

  set left [unbuffered_ports 0]
  if {[llength $left] > 0} {
    error "ports: [llength $left] ports meet logic without a buffer, such as [lmap bterm [lrange $left 0 4] {$bterm getName}]"
  }
}

# Return the buffers that stand alone on a port, lanes and clocks aside
proc port_buffer_cells {} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [regexp {^lane\d+_} $name]
        || [sta::is_clock_src [sta::get_port_pin [get_ports $name]]]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
      lappend found [list $inst $bterm]
    }
  }
  return $found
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

# Report the port buffer farthest from its pin
proc port_buffer_distance {} {
  set dbu [$::block getDefUnits]
  set worst 0
  set where ""
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [regexp {^lane\d+_} $name]
        || [sta::is_clock_src [sta::get_port_pin [get_ports $name]]]} {
      continue
    }
    set box [$bterm getBBox]
    foreach iterm [$net getITerms] {
      set inst_box [[$iterm getInst] getBBox]
      set distance [expr {(abs(([$box xMin] + [$box xMax] - [$inst_box xMin] - [$inst_box xMax]) / 2.0)
        + abs(([$box yMin] + [$box yMax] - [$inst_box yMin] - [$inst_box yMax]) / 2.0)) / $dbu}]
      if {$distance > $worst} {
        set worst $distance
        set where "$name to [[$iterm getInst] getName]"
      }
    }
  }
  return [list $worst $where]
}
