# STATUS parked flags on spare cells

# The patch as synthesis of the changed RTL gives it, in spare cells:
#   axi_rdata[8 + c] next = old next | (read_pending & STATUS word & parked[c])
# Every register has only an inverted output, so each input below is a QN net
# (address_n, pending_n, parked_n) and the decode is built for those polarities.
set patch {
  address_11_10   AND2x2  {A address_n11 B address_n10}
  address_9_8     AND2x2  {A address_n9 B address_n8}
  address_7_6     AND2x2  {A address_n7 B address_n6}
  address_5_4     AND2x2  {A address_n5 B address_n4}
  address_11_8_n  NAND2x1 {A address_11_10 B address_9_8}
  address_7_4_n   NAND2x1 {A address_7_6 B address_5_4}
  address_11_4    NOR2x1  {A address_11_8_n B address_7_4_n}
  address_3_2     NOR2x1  {A address_n3 B address_n2}
  status_n        NAND2x1 {A address_11_4 B address_3_2}
  status_read     NOR2x1  {A status_n B pending_n}
  status_drive    BUFx4   {A status_read}
}
for {set class 0} {$class < 8} {incr class} {
  set bit [expr {8 + $class}]
  lappend patch parked_$class INVx2 [list A parked_n$class]
  lappend patch read_data_$bit AO21x1 [list A1 parked_$class A2 status_drive B old_data$bit]
}

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS)
file mkdir $results
set registers_file [open $results/patched_registers.txt w]

# Find a register by its RTL name, such as u_regs.read_address[2]; the layout may
# keep the brackets escaped
proc find_flop {name} {
  set pattern [string map {. \\. [ {\\?\[} ] {\\?\]}} $name]
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp "^$pattern\\\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $name"
  }
  return [lindex $found 0]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the registers that the patch reads and writes
set signals {}
set places {}
for {set bit 2} {$bit < 12} {incr bit} {
  set flop [find_flop "u_regs.read_address\[$bit\]"]
  dict set signals address_n$bit [[$flop findITerm QN] getNet]
  dict set places address_n$bit [centre $flop]
}
set flop [find_flop u_regs.read_pending]
dict set signals pending_n [[$flop findITerm QN] getNet]
dict set places pending_n [centre $flop]
for {set class 0} {$class < 8} {incr class} {
  set flop [find_flop "u_frame_fetch.parked\[$class\]"]
  dict set signals parked_n$class [[$flop findITerm QN] getNet]
  dict set places parked_n$class [centre $flop]
  set bit [expr {8 + $class}]
  set flop [find_flop "u_regs.axi_rdata\[$bit\]"]
  puts $registers_file "u_regs.axi_rdata\[$bit\]"
  dict set targets $bit $flop
  dict set signals old_data$bit [[$flop findITerm D] getNet]
  dict set places old_data$bit [centre $flop]
}
close $registers_file
dict for {name net} $signals {
  if {$net eq "NULL"} {
    error "eco: $name has no net"
  }
}

# Put each gate near what it drives: the per-class inverters by their parked flag,
# the read data gates by their register, the decode by the address register
proc mean_place {names} {
  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [dict get $::places $name] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
}
set address_names {}
for {set bit 2} {$bit < 12} {incr bit} {
  lappend address_names address_n$bit
}
set read_data_names {}
for {set bit 8} {$bit < 16} {incr bit} {
  lappend read_data_names old_data$bit
}

# List the spare cells by cell
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> group index]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}

proc take_spare {cell place} {
  lassign $place x y
  set best ""
  set best_distance 0
  foreach inst [dict get $::spares $cell] {
    if {[dict exists $::used $inst]} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no spare $cell left"
  }
  dict set ::used $best 1
  return $best
}

# Map the gates: take the nearest free spare of each, move its inputs off the tie
# net and its output onto a new net
set used {}
set changes {}
set rerouted {}
set cells_report [open $results/eco_cells.txt w]
foreach {name cell inputs} $patch {
  set master_name ${cell}_ASAP7_75t_R
  if {[string match parked_* $name]} {
    set place [dict get $places parked_n[string range $name 7 end]]
  } elseif {[string match read_data_* $name]} {
    set place [dict get $places old_data[string range $name 10 end]]
  } elseif {$name eq "status_drive"} {
    set place [mean_place $read_data_names]
  } else {
    set place [mean_place $address_names]
  }
  set inst [take_spare $master_name $place]
  $inst setDoNotTouch 0

  foreach {pin source} $inputs {
    set iterm [$inst findITerm $pin]
    set tie_net [$iterm getNet]
    if {$tie_net ne "NULL"} {
      $tie_net setDoNotTouch 0
      $iterm disconnect
      dict set rerouted [$tie_net getName] 1
    }
    set net [dict get $signals $source]
    $iterm connect $net
    if {[string match eco_* [$net getName]]} {
      continue
    }
    lappend changes "branch [$net getName] [$inst getName] $pin"
  }

  set net [odb::dbNet_create $block eco_$name]
  [$inst findITerm Y] connect $net
  dict set signals $name $net
  dict set places $name [centre $inst]
  lappend changes "route [$net getName]"
  lassign [centre $inst] x y
  puts $cells_report "$name [$inst getName] $master_name [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]"
  puts "eco: $name on [$inst getName] ($master_name)"
}
close $cells_report

# Move each read data register onto its new next-state gate, and reroute its old net,
# which now ends on the gate instead
dict for {bit flop} $targets {
  set iterm [$flop findITerm D]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $signals read_data_$bit]
  dict set rerouted [$old_net getName] 1
}

# Drop the wires of every net that lost a pin; the router lays them again
dict for {name flag} $rerouted {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend changes "route $name"
}

# Write the edited layout and the changes for the router; a net that is laid again
# needs no branch
write_def $::env(ECO_EDITED)
set list [open $::env(ECO_CHANGES) w]
foreach line $changes {
  if {[lindex $line 0] eq "branch" && [dict exists $rerouted [lindex $line 1]]} {
    continue
  }
  puts $list $line
}
close $list
puts "eco: [dict size $used] spare cells taken, [llength $changes] changes, [dict size $rerouted] nets to lay again"
