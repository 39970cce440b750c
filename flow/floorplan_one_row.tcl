# Floorplan of one macro row across the block, between a south and a north band

# Lay out the row in x: four banks, each of two macros facing across a channel, a gap
# between banks, and the spine after one bank
set channel [expr {round($bank_channel * $dbu)}]
set gap [expr {round($bank_gap * $dbu)}]
set spine [snap_up [expr {round($spine_width * $dbu)}] $site_width]
set x 0
for {set bank 0} {$bank < 4} {incr bank} {
  set slot_x($bank,lo) $x
  set slot_x($bank,hi) [snap_up [expr {$x + $ram_width + $channel}] $site_width]
  set x [expr {$slot_x($bank,hi) + $ram_width}]
  if {$bank == $spine_after_bank} {
    set spine_x0 $x
    set x [snap_up [expr {$x + $spine}] $site_width]
    set spine_x1 $x
  } elseif {$bank < 3} {
    set x [snap_up [expr {$x + $gap}] $site_width]
  }
}
set row_width [snap_up $x $site_width]

# Size the core. The row sets the width. The free area is the two bands less the
# register files and their halos, plus the spine's rows between the macros' halos, so
# the bands' height follows from the free area that the utilization needs.
set regfile_blocked 0
foreach master_name {fakeregfile_128x64 fakeregfile_64x64} {
  set master [$db findMaster $master_name]
  foreach inst [instances_of $master_name] {
    set regfile_blocked [expr {$regfile_blocked + double([$master getWidth] + 2 * $halo) * ([$master getHeight] + 2 * $halo)}]
  }
}
set free_needed [expr {$cell_area / $target_utilization}]
set spine_free [expr {double($spine_x1 - $spine_x0 - 2 * $halo) * $ram_height}]
set core_width $row_width
set bands_height [expr {round(($free_needed + $regfile_blocked - $spine_free) / $core_width)}]
set core_height [snap_up [expr {$ram_height + 2 * $halo + $bands_height}] $row_height]
puts "floorplan: [format %.0f [expr {$free_needed / $dbu / $dbu}]] um2 free needed,\
  [format %.0f [expr {$regfile_blocked / $dbu / $dbu}]] um2 under register files,\
  [format %.0f [expr {$spine_free / $dbu / $dbu}]] um2 in the spine"
puts "floorplan: core width [um $core_width] um, spine [um [expr {$spine_x1 - $spine_x0}]] um, bands [um $bands_height] um"

# Make the floorplan and learn the track grid
set core_lx $margin
set core_ly $margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $core_lx] [um $core_ly] [um $core_ux] [um $core_uy]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq $macro_pin_layer} {
    set pin_tracks [$grid getGridY]
  }
}
set pin_track_first [lindex $pin_tracks 0]
set pin_track_pitch [expr {[lindex $pin_tracks 1] - $pin_track_first}]
puts "floorplan: die [um $die_width] x [um $die_height] um, core [um $core_width] x [um $core_height] um"

# Place the row with its pins on tracks, the south band taking its share of the height
set south_height [expr {round($south_band_share * $bands_height)}]
set row_target [expr {$core_ly + $south_height + $halo}]
set row_up [macro_row_y $ram_master [dict get $row_orient lo] $row_target 1]
set row_down [macro_row_y $ram_master [dict get $row_orient lo] $row_target -1]
set row_y [expr {$row_up - $row_target <= $row_target - $row_down ? $row_up : $row_down}]
set row_top [expr {$row_y + $ram_height}]
set band_bottom $row_y
set band_top $row_top
puts "floorplan: south band [um [expr {$row_y - $halo - $core_ly}]] um, north band [um [expr {$core_uy - $row_top - $halo}]] um"

# Place the bank macros with their pins facing the channel, write side south
foreach inst [instances_of fakeram7_256x256] {
  set name [$inst getName]
  if {![regexp {u_bank(\d+)\W+u_(lo|hi)\W} $name -> bank half]} {
    error "floorplan: no bank and half in $name"
  }
  set orient [dict get $row_orient $half]
  set x [expr {$core_lx + $slot_x($bank,$half)}]
  place_macro -macro_name $name -location [list [um $x] [um $row_y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "floorplan: $name at [um $x] [um $row_y] $orient"
}

# Place the register files in their bands beside the spine, pins toward it
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_origin}]
set m5_pin_gap [expr {round($regfile_pin_track_gap * $dbu)}]
set keepout [expr {round($regfile_pin_keepout * $dbu)}]
foreach master_name {fakeregfile_128x64 fakeregfile_64x64} {
  set master [$db findMaster $master_name]
  foreach inst [instances_of $master_name] {
    set name [$inst getName]
    set owner [lindex [regexp -inline {^u_[a-z_]+} $name] 0]
    lassign [dict get $regfile_places $owner] band anchor orient offset
    set width [$master getWidth]
    set offset [snap_up [expr {round($offset * $dbu)}] $site_width]
    switch $anchor {
      spine_west {
        set x [expr {$core_lx + [snap_down [expr {$spine_x0 - $offset - $width}] $site_width]}]
        set step [expr {-$site_width}]
      }
      spine_east {
        set x [expr {$core_lx + $spine_x1 + $offset}]
        set step $site_width
      }
      west_edge {
        set x [expr {$core_lx + $offset}]
        set step $site_width
      }
      east_edge {
        set x [expr {$core_lx + [snap_down [expr {$core_width - $offset - $width}] $site_width]}]
        set step [expr {-$site_width}]
      }
      default {
        error "floorplan: no anchor $anchor for $name"
      }
    }

    # Step away from the spine until the nearest M5 track outside the pin column
    # stands at the gap that routed clean beside the register files' pins. Mirrored,
    # the site grid reaches that gap only to within a sixth of the step.
    for {set tries 0} {$tries < 8} {incr tries} {
      if {$orient eq "R0" && ($x - $m5_origin) % $m5_pitch == $m5_pin_gap} {
        break
      }
      set beyond [expr {($m5_origin - $x - $width) % $m5_pitch}]
      if {$orient eq "MY" && $beyond >= $m5_pin_gap && $beyond < $m5_pin_gap + abs($step) % $m5_pitch} {
        break
      }
      set x [expr {$x + $step}]
    }
    if {$tries == 8} {
      error "floorplan: no place for $name with its pins at the M5 track gap"
    }

    # Put it against the core's edge, since a band is about as deep as a register
    # file with its halos
    if {$band eq "south"} {
      set y [macro_row_y $master $orient $core_ly 1]
    } else {
      set y [macro_row_y $master $orient [expr {$core_uy - [$master getHeight]}] -1]
    }
    place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set regfile_box($owner) [list $x $y [expr {$x + $width}] [expr {$y + [$master getHeight]}]]
    puts "floorplan: $name at [um $x] [um $y] $orient"

    # Keep the global placer back from the pins so that the router can reach them
    set y_top [expr {$y + [$master getHeight]}]
    if {$orient eq "R0"} {
      set x_pins [expr {$x - $halo}]
      create_blockage -region [list [um [expr {$x_pins - $keepout}]] [um $y] [um $x_pins] [um $y_top]] -soft
    } else {
      set x_pins [expr {$x + $width + $halo}]
      create_blockage -region [list [um $x_pins] [um $y] [um [expr {$x_pins + $keepout}]] [um $y_top]] -soft
    }
  }
}

# Block the bank channels and the gaps between banks; the spine keeps its rows
set y0 [um $row_y]
set y1 [um $row_top]
set previous_end {}
for {set bank 0} {$bank < 4} {incr bank} {
  foreach half {lo hi} {
    set start $slot_x($bank,$half)
    if {$previous_end ne "" && $start > $previous_end && $start - $previous_end < round($narrow_gap * $dbu)} {
      create_blockage -region [list [um [expr {$core_lx + $previous_end}]] $y0 [um [expr {$core_lx + $start}]] $y1]
    }
    set previous_end [expr {$start + $ram_width}]
  }
}

# Keep the global placer out of the channel mouths, where the write buses enter from
# the south and the read buses leave north
for {set bank 0} {$bank < 4} {incr bank} {
  set x0 [expr {[um [expr {$core_lx + $slot_x($bank,lo) + $ram_width}]] - $mouth_side}]
  set x1 [expr {[um [expr {$core_lx + $slot_x($bank,hi)}]] + $mouth_side}]
  create_blockage -region [list $x0 [expr {$y0 - $mouth_depth}] $x1 $y0] -soft
  create_blockage -region [list $x0 $y1 $x1 [expr {$y1 + $mouth_depth}]] -soft
}

set plan_report [list "row_um [um $row_y] [um $row_top]" \
  "spine_um [um [expr {$core_lx + $spine_x0}]] [um [expr {$core_lx + $spine_x1}]]" \
  "bands_um [um [expr {$row_y - $core_ly}]] [um [expr {$core_uy - $row_top}]]"]
