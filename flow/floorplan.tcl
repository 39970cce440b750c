# Floorplan

source [file join [file dirname [info script]] load.tcl]
set flow_dir [file dirname [info script]]

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Measure the cell area with scan flops in place of plain ones
set db [ord::get_db]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp $scan_flop_pattern [$master getName] -> drive vt]} {
    set master [$db findMaster [format $scan_flop_twin $drive $vt]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
puts "floorplan: cell area with scan [format %.1f [expr {$cell_area / $dbu / $dbu}]] um2"

# Read the site and macro sizes
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set ram_master [$db findMaster fakeram7_256x256]
set ram_width [$ram_master getWidth]
set ram_height [$ram_master getHeight]
set halo [expr {round($macro_halo * $dbu)}]
set margin [expr {round($core_margin * $dbu)}]

# Find a row position at which the macro's pins sit on horizontal tracks
proc pin_offset {master orient} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$orient in {MX R180}} {
      return [expr {[$master getHeight] - $center}]
    }
    return $center
  }
}

proc macro_row_y {master orient y step} {
  set offset [pin_offset $master $orient]
  if {$step > 0} {
    set y [expr {$::core_ly + [snap_up [expr {max(0, $y - $::core_ly)}] $::row_height]}]
  } else {
    set y [expr {$::core_ly + [snap_down [expr {$y - $::core_ly}] $::row_height]}]
  }
  for {set tries 0} {$tries < 64} {incr tries} {
    if {($y + $offset - $::pin_track_first) % $::pin_track_pitch == 0} {
      return $y
    }
    set y [expr {$y + $step * $::row_height}]
  }
  error "no row with the pins of [$master getName] on tracks near $y"
}

# Size the core and place the macros as the level's plan lays them out
source [file join $flow_dir floorplan_$floorplan_plan.tcl]

# Swap the flops for scan flops, ahead of the constraints that name their pins
source [file join $flow_dir scan_swap.tcl]
source [file join $flow_dir constraints.tcl]

# Place the pins by edge
source [file join $flow_dir pins.tcl]

# Cut the rows round the macros and place the taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $narrow_gap

# Build the power grid
source [file join $flow_dir pdn.tcl]

# Keep every third NoC track free across the block. The grid goes first, since
# its generator drops M7 straps that stand at the least spacing from an obstruction.
source [file join $flow_dir noc_tracks.tcl]

# Connect the supplies of the new cells
global_connect

# Report the free area and the utilization
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set report [open $results/floorplan.txt w]
puts $report "die_um [um $die_width] [um $die_height]"
puts $report "core_um [um $core_width] [um $core_height]"
foreach line $plan_report {
  puts $report $line
}
puts $report "free_area_um2 [format %.1f [expr {$row_area / $dbu / $dbu}]]"
puts $report "cell_area_um2 [format %.1f [expr {$cell_area / $dbu / $dbu}]]"
puts $report "utilization [format %.3f [expr {$cell_area / $row_area}]]"
close $report
puts "floorplan: utilization [format %.3f [expr {$cell_area / $row_area}]] of [format %.0f [expr {$row_area / $dbu / $dbu}]] um2 free"

# Save the floorplan
write_db $results/$design.odb
write_def $results/$design.def
puts "floorplan: wrote $results/$design.odb"
