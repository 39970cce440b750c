# NoC track reservation

# Cover every third track of the layer from the die's bottom to its top, so
# that the router of this block leaves those tracks to the links of the top
set noc_tech_layer [$tech findLayer $noc_layer]
set noc_half_width [expr {[$noc_tech_layer getWidth] / 2}]
set die_box [$block getDieArea]
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $noc_tech_layer} {
    set noc_tracks [$grid getGridX]
  }
}
set reserved 0
for {set index 0} {$index < [llength $noc_tracks]} {incr index $noc_track_period} {
  set x [lindex $noc_tracks $index]
  odb::dbObstruction_create $block $noc_tech_layer \
    [expr {$x - $noc_half_width}] [$die_box yMin] [expr {$x + $noc_half_width}] [$die_box yMax]
  incr reserved
}
puts "noc: reserved $reserved of [llength $noc_tracks] $noc_layer tracks"
