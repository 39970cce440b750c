# Lane clock leaves

# Take out the buffers that placement repair put between the lane output inverters
# and their pins, so that every bit has the same path: register, inverter, pin. The
# pin moves onto the inverter's output, and buffers left without a load go.
set removed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^lane\d+_(data|ctrl)\[} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set chain {}
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $chain] == 0} {
    continue
  }
  $bterm disconnect
  $bterm connect $net
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$output getBTerms]] > 0} {
      break
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "lanes: $removed buffers taken off the lane outputs"

# Give every lane register, output inverter and forwarding inverter the same cell,
# so that the bits of a lane and its clock switch alike at the pins
set db [ord::get_db]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lassign [lane_parts $lane] inverter registers data_nets
  $inverter swapMaster [$db findMaster $lane_output_inverter]
  foreach inst $registers {
    $inst swapMaster [$db findMaster $lane_register_cell]
  }
  foreach net $data_nets {
    set driver [[$net getFirstOutput] getInst]
    if {[string match INV* [[$driver getMaster] getName]]} {
      $driver swapMaster [$db findMaster $lane_output_inverter]
    }
  }
}

# Move each lane register and output inverter beside its pin, the inverter nearer
# the edge, so that every bit has the same short way out. Legalizing packs them.
set core_box [$block getCoreArea]
set die_box [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {![regexp {^lane\d+_(data|ctrl)\[} [$bterm getName]]} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set inverter [[[$bterm getNet] getFirstOutput] getInst]
  set register [[[$inverter findITerm A] getNet] getFirstOutput]
  if {[$pin_box yMax] >= [$die_box yMax]} {
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    $inverter setLocation $x [expr {[$core_box yMax] - round($lane_inverter_inset * $dbu)}]
    [$register getInst] setLocation $x [expr {[$core_box yMax] - round($lane_register_inset * $dbu)}]
  } else {
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $inverter setLocation [expr {[$core_box xMax] - round($lane_inverter_inset * $dbu)}] $y
    [$register getInst] setLocation [expr {[$core_box xMax] - round($lane_register_inset * $dbu)}] $y
  }
}

# Drive each lane's registers and forwarding inverter from one new leaf, a sibling
# of the leaf that held most of those registers, so that the forwarded clock and
# the data start from the same edge
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lassign [lane_parts $lane] inverter registers data_nets
  set counts {}
  set sum_x 0
  set sum_y 0
  foreach inst $registers {
    dict incr counts [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set template [lindex [lsort -integer -stride 2 -index 1 -decreasing $counts] 0]
  set middle [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
  set pins [concat [lmap inst $registers {$inst findITerm CLK}] [list [$inverter findITerm A]]]
  add_leaf lane${lane}_clk_leaf $template [$db findMaster $lane_leaf_buffer] $middle $pins
  puts "lanes: lane $lane, [llength $registers] registers and the clock inverter on lane${lane}_clk_leaf"
}
