# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Put the M7 straps on the two tracks of each group that the NoC leaves to the block
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "M7"} {
    set m7_tracks [$grid getGridX]
  }
}
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set m7_half_width [expr {round([dict get $m7_strap width] * $dbu) / 2}]
for {set index 1} {$index < [llength $m7_tracks]} {incr index $noc_track_period} {
  if {[lindex $m7_tracks $index] - $m7_half_width >= $core_lx} {
    break
  }
}
# The grid generator places a strap by its centre line, counted from the core's corner
set m7_offset [um [expr {[lindex $m7_tracks $index] - $core_lx}]]
set m7_spacing [um [expr {$m7_pitch - 2 * $m7_half_width}]]
set m7_strap_pitch [um [expr {[dict get $m7_strap pitch_tracks] * $m7_pitch}]]

# Rails, straps and the top mesh whose M9 straps are the block's supply pins
define_pdn_grid -name block -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid block -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid block -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M8 $m8_strap M9 $m9_strap] {
  add_pdn_stripe -grid block -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_stripe -grid block -layer M7 -width [dict get $m7_strap width] \
  -spacing $m7_spacing -pitch $m7_strap_pitch -offset $m7_offset

# Via rules: the cut pitches keep the V6, V7 and V8 arrays at the deck's spacing
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# Cross each register file with M5 straps of its own. A file draws 2 mW through its
# M4 rows, and the block's straps cross one only once or twice.
define_pdn_grid -name regfiles -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -halo $macro_halo
add_pdn_stripe -grid regfiles -layer M5 -width [dict get $regfile_m5_strap width] \
  -spacing [dict get $regfile_m5_strap spacing] -pitch [dict get $regfile_m5_strap pitch] \
  -offset [dict get $regfile_m5_strap offset]
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

# Join the banks' M4 supply stripes to the M5 straps that cross them
define_pdn_grid -name macros -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Stop if any M7 strap was left out
set m7_layer [$tech findLayer M7]
set m7_expected [expr {int(($core_width - round($m7_offset * $dbu)) / round($m7_strap_pitch * $dbu)) + 1}]
foreach net_name {VDD VSS} {
  set straps 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7_layer && [$box dy] > $core_height / 2} {
        incr straps
      }
    }
  }
  if {$straps < $m7_expected} {
    error "pdn: $straps M7 straps on $net_name, $m7_expected planned"
  }
}
puts "pdn: $m7_expected M7 straps on each supply"
