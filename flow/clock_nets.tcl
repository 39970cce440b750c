# Clock net helpers

proc um_text {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_repeater {inst} {
  return [regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Find the nets below a clock net that reach register clock pins, through buffers
# and inverters but not through clock gates, with the clock upright
proc clock_leaves {root} {
  set leaves {}
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    set feeds_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        set feeds_register 1
      } elseif {[is_clock_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
          set flip [regexp {INV} [[$inst getMaster] getName]]
          lappend pending [list $output [expr {$inversions + $flip}]]
        }
      }
    }
    if {$feeds_register && $inversions % 2 == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nearest_leaf {leaves point} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [iterm_center $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Find each lane's forwarding inverter and the registers behind its data and control pins
proc lane_parts {lane} {
  set clock_port [$::block findBTerm lane${lane}_clk]
  set inverter [[[$clock_port getNet] getFirstOutput] getInst]
  set registers {}
  set data_nets {}
  foreach bterm [$::block getBTerms] {
    if {![regexp "^lane${lane}_(data|ctrl)\\\[" [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    while {1} {
      lappend data_nets $net
      set inst [[$net getFirstOutput] getInst]
      if {[is_register $inst]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    dict set registers $inst 1
  }
  return [list $inverter [dict keys $registers] $data_nets]
}

# Nets of the lane outputs and of the forwarded clocks below their leaf
proc lane_nets {} {
  set nets {}
  for {set lane 0} {$lane < $::lane_count} {incr lane} {
    lassign [lane_parts $lane] inverter registers data_nets
    lappend nets {*}$data_nets
    set net [[$inverter findITerm Y] getNet]
    while {$net ne "NULL" && ![string match lane*_clk_leaf* [$net getName]]} {
      lappend nets $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return [lmap net [lsort -unique $nets] {get_nets [$net getName]}]
}

# Add a leaf beside the driver of a standing leaf, from the same parent net, and move
# the given clock pins onto it. Leaves left without a load are dropped. The buffer's
# name ends in _buffer, since a net and an instance of one name confuse SPEF readers.
proc add_leaf {name template master location pins} {
  set template_driver [[$template getFirstOutput] getInst]
  set parent [[$template_driver findITerm A] getNet]
  set leaf [odb::dbInst_create $::block $master ${name}_buffer]
  $leaf setLocation {*}$location
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $::block $name]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $parent
  [$leaf findITerm Y] connect $leaf_net

  set emptied {}
  foreach iterm $pins {
    if {[$iterm getNet] ne "NULL"} {
      dict set emptied [$iterm getNet] 1
      $iterm disconnect
    }
    $iterm connect $leaf_net
  }
  foreach net [dict keys $emptied] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads == 0 && $driver ne "NULL" && [is_clock_repeater [$driver getInst]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
  return $leaf
}

# Cells of the lane outputs and of the forwarded clocks below their leaf
proc lane_cells {} {
  set cells {}
  foreach net [lane_nets] {
    set driver [[$::block findNet [get_full_name $net]] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend cells [get_cells [[$driver getInst] getName]]
    }
  }
  return $cells
}

# Return the worst setup and hold slack at a lane's data and control pins
proc lane_slacks {lane} {
  set ports [get_ports "lane${lane}_data* lane${lane}_ctrl*"]
  set setup [get_property [find_timing_paths -to $ports -path_delay max] slack]
  set hold [get_property [find_timing_paths -to $ports -path_delay min] slack]
  return [list $setup $hold]
}
