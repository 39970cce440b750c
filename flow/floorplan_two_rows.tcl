# Floorplan of two macro rows with the logic band between them

# Lay out one macro row in x: two banks of two macros with a channel inside each bank
set channel [expr {round($bank_channel * $dbu)}]
set gap [expr {round($bank_gap * $dbu)}]
set slot_x(0,lo) 0
set slot_x(0,hi) [snap_up [expr {$ram_width + $channel}] $site_width]
set slot_x(1,lo) [snap_up [expr {$slot_x(0,hi) + $ram_width + $gap}] $site_width]
set slot_x(1,hi) [snap_up [expr {$slot_x(1,lo) + $ram_width + $channel}] $site_width]
set row_width [snap_up [expr {$slot_x(1,hi) + $ram_width}] $site_width]

# Size the core for the target utilization and aspect ratio. The free area is the
# core less the two macro rows, the register files and the halos round them, so
# the core area is the free area needed plus what is blocked, and the width follows
# from the aspect ratio. The width beyond the rows is a logic strip at the east edge.
set regfile_blocked 0
foreach master_name {fakeregfile_128x64 fakeregfile_64x64} {
  set master [$db findMaster $master_name]
  foreach inst [instances_of $master_name] {
    set regfile_blocked [expr {$regfile_blocked + double([$master getWidth] + 2 * $halo) * ([$master getHeight] + 2 * $halo)}]
  }
}
set rows_blocked [expr {2.0 * ($row_width + $halo) * ($ram_height + $halo)}]
set free_needed [expr {$cell_area / $target_utilization}]
set core_needed [expr {$free_needed + $rows_blocked + $regfile_blocked}]
set core_width [snap_up [expr {round(sqrt($core_needed / $core_aspect))}] $site_width]
if {[info exists core_outline]} {
  set core_width [expr {round([lindex $core_outline 0] * $dbu)}]
  set core_needed [expr {double($core_width) * round([lindex $core_outline 1] * $dbu)}]
}
set strip_width [expr {$core_width - $row_width}]
if {$strip_width < round($narrow_gap * $dbu)} {
  error "floorplan: east strip of [um $strip_width] um is under the least gap of $narrow_gap um"
}
set band_height [expr {round($core_needed / $core_width) - 2 * $ram_height}]
puts "floorplan: [format %.0f [expr {$free_needed / $dbu / $dbu}]] um2 free needed,\
  [format %.0f [expr {($rows_blocked + $regfile_blocked) / $dbu / $dbu}]] um2 blocked"
puts "floorplan: core width [um $core_width] um, east strip [um $strip_width] um, logic band [um $band_height] um"

# Make a first floorplan to learn the track grid
set core_height [snap_up [expr {2 * $ram_height + $band_height}] $row_height]
set core_lx $margin
set core_ly $margin
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [um [expr {$core_width + 2 * $margin}]] [um [expr {$core_height + 2 * $margin}]]] \
  -core_area [list [um $core_lx] [um $core_ly] [um [expr {$core_lx + $core_width}]] [um [expr {$core_ly + $core_height}]]]
source $platform/openRoad/make_tracks.tcl
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq $macro_pin_layer} {
    set pin_tracks [$grid getGridY]
  }
}
set pin_track_first [lindex $pin_tracks 0]
set pin_track_pitch [expr {[lindex $pin_tracks 1] - $pin_track_first}]

# Place the north row above the band and grow the core to just hold it
set south_y $core_ly
set north_y [macro_row_y $ram_master MX [expr {$south_y + $ram_height + $band_height}] 1]
set core_height [snap_up [expr {$north_y + $ram_height - $core_ly}] $row_height]

# Keep a frozen outline, with the north row as high as its pins allow inside it
if {[info exists core_outline]} {
  set core_height [expr {round([lindex $core_outline 1] * $dbu)}]
  set north_y [macro_row_y $ram_master MX [expr {$core_ly + $core_height - $ram_height}] -1]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $core_lx] [um $core_ly] [um [expr {$core_lx + $core_width}]] [um [expr {$core_ly + $core_height}]]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set band_bottom [expr {$south_y + $ram_height}]
set band_top $north_y
set plan_report [list "band_um [um $band_bottom] [um $band_top]"]
puts "floorplan: die [um $die_width] x [um $die_height] um, core [um $core_width] x [um $core_height] um"

# Place the bank macros with their pins facing the channel
set row_y(north) $north_y
set row_y(south) $south_y
foreach inst [instances_of fakeram7_256x256] {
  set name [$inst getName]
  if {![regexp {u_bank(\d+)\W+u_(lo|hi)\W} $name -> bank half]} {
    error "floorplan: no bank and half in $name"
  }
  lassign [dict get $bank_places $bank] row position
  set orient [dict get $bank_orient $row $half]
  set x [expr {$core_lx + $slot_x($position,$half)}]
  place_macro -macro_name $name -location [list [um $x] [um $row_y($row)]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "floorplan: $name at [um $x] [um $row_y($row)] $orient"
}

# Place the register files at the band ends near their users
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_origin}]
set m5_pin_gap [expr {round($regfile_pin_track_gap * $dbu)}]
set edge_offset [snap_up [expr {round($regfile_edge_offset * $dbu)}] $site_width]
set east_offset [snap_up [expr {round($regfile_east_offset * $dbu)}] $site_width]
foreach master_name {fakeregfile_128x64 fakeregfile_64x64} {
  set master [$db findMaster $master_name]
  foreach inst [instances_of $master_name] {
    set name [$inst getName]
    set owner [lindex [regexp -inline {^u_[a-z_]+} $name] 0]
    lassign [dict get $regfile_places $owner] edge side orient
    if {$edge eq "west"} {
      set x [expr {$core_lx + $edge_offset}]
    } else {
      set x [expr {$core_ux - [snap_up [expr {$east_offset + [$master getWidth]}] $site_width]}]

      # Step the east file west until the nearest M5 track beside its pin column stands
      # at the gap that routed clean. With a track through the pins, the router shorted
      # vias along it (378 markers), and at 0.012 um it left end-of-line faults on M4.
      for {set tries 0} {$tries < 8} {incr tries} {
        if {($x - $m5_origin) % $m5_pitch == $m5_pin_gap} {
          break
        }
        set x [expr {$x - $site_width}]
      }
      if {$tries == 8} {
        error "floorplan: no place for $name with its pins at the M5 track gap"
      }
    }
    if {$side eq "top"} {
      set y [macro_row_y $master $orient [expr {$band_top - $halo - [$master getHeight]}] -1]
    } else {
      set y [macro_row_y $master $orient [expr {$band_bottom + $halo}] 1]
    }
    place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: $name at [um $x] [um $y] $orient"

    # Keep the global placer back from the pins, which face the band, so that the
    # router can reach them. Without it the east file's pins were left with markers.
    set keepout [expr {round($regfile_pin_keepout * $dbu)}]
    set y_top [expr {$y + [$master getHeight]}]
    if {$edge eq "west"} {
      set x_pins [expr {$x + [$master getWidth] + $halo}]
      create_blockage -region [list [um $x_pins] [um $y] [um [expr {$x_pins + $keepout}]] [um $y_top]] -soft
    } else {
      set x_pins [expr {$x - $halo}]
      create_blockage -region [list [um [expr {$x_pins - $keepout}]] [um $y] [um $x_pins] [um $y_top]] -soft
    }

    # Block a gap to the core's edge that is too narrow for rows
    set x_right [expr {$x + [$master getWidth]}]
    if {$edge eq "east" && $core_ux - $x_right < round($narrow_gap * $dbu)} {
      create_blockage -region [list [um $x_right] [um $y] [um $core_ux] [um $y_top]]
    }
  }
}

# Block the bank channels and the gaps between banks
foreach row {north south} {
  set y0 [um $row_y($row)]
  set y1 [um [expr {$row_y($row) + $ram_height}]]
  foreach {from to} [list \
      [expr {$slot_x(0,lo) + $ram_width}] $slot_x(0,hi) \
      [expr {$slot_x(0,hi) + $ram_width}] $slot_x(1,lo) \
      [expr {$slot_x(1,lo) + $ram_width}] $slot_x(1,hi)] {
    if {$to > $from} {
      create_blockage -region [list [um [expr {$core_lx + $from}]] $y0 [um [expr {$core_lx + $to}]] $y1]
    }
  }
}

# Keep the global placer out of the channel mouths, where the bank buses fan out into
# the band; with cells there, global routing overflowed at the mouths of banks 1 and 3
foreach position {0 1} {
  set x0 [expr {[um [expr {$core_lx + $slot_x($position,lo) + $ram_width}]] - $mouth_side}]
  set x1 [expr {[um [expr {$core_lx + $slot_x($position,hi)}]] + $mouth_side}]
  set y_low [um $band_bottom]
  set y_high [um $band_top]
  create_blockage -region [list $x0 $y_low $x1 [expr {$y_low + $mouth_depth}]] -soft
  create_blockage -region [list $x0 [expr {$y_high - $mouth_depth}] $x1 $y_high] -soft
}

# Block the sliver between the north row and the core's top edge, leaving the east strip open
if {$core_uy > $north_y + $ram_height} {
  create_blockage -region [list [um $core_lx] [um [expr {$north_y + $ram_height}]] \
    [um [expr {$core_lx + $row_width}]] [um $core_uy]]
}
