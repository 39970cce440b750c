# Block abstract

# Lift the NoC reservation, which keeps this block's router off the tracks that the
# top uses; the abstract draws it again below
set noc_tech_layer [$tech findLayer $noc_layer]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $noc_tech_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Write the abstract with every layer in use blocked over the whole die
write_abstract_lef -bloat_occupied_layers $results/${design}_occupied.lef

# Find the reserved tracks, every third from the first as the floorplan drew them
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $noc_tech_layer} {
    set noc_tracks [$grid getGridX]
  }
}
set reserved {}
for {set index 0} {$index < [llength $noc_tracks]} {incr index $noc_track_period} {
  lappend reserved [lindex $noc_tracks $index]
}

# Block the NoC layer between the reserved tracks only
# Each reserved track stays open by half the wire width and the layer's spacing either side,
# so that the top's link on it keeps its spacing to the block's obstructions.
set die_box [$block getDieArea]
set reach [expr {[$noc_tech_layer getWidth] / 2 + [$noc_tech_layer getSpacing]}]
set noc_lines [list "    LAYER $noc_layer ;"]
set left [$die_box xMin]
foreach x [concat $reserved [expr {[$die_box xMax] + $reach}]] {
  set right [expr {min($x - $reach, [$die_box xMax])}]
  if {$right > $left} {
    lappend noc_lines [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {double($left) / $dbu}] \
      [expr {double([$die_box yMin]) / $dbu}] [expr {double($right) / $dbu}] [expr {double([$die_box yMax]) / $dbu}]]
  }
  set left [expr {$x + $reach}]
}

# Replace the NoC layer's cover in the abstract by those strips
set file [open $results/${design}_occupied.lef]
set lines [split [read $file] "\n"]
close $file
set kept {}
set inside 0
set current ""
set replaced 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
    set inside 0
    set current ""
  } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set current $name
    if {$current eq $noc_layer} {
      lappend kept {*}$noc_lines
      incr replaced
    }
  }
  if {!$inside || $current ne $noc_layer} {
    lappend kept $line
  }
}
if {$replaced != 1} {
  error "abstract: found the $noc_layer cover $replaced times in the abstract"
}
set file [open $results/$design.lef w]
puts -nonewline $file [join $kept "\n"]
close $file
file delete $results/${design}_occupied.lef
puts "views: wrote $results/$design.lef, [expr {[llength $noc_lines] - 1}] $noc_layer strips between [llength $reserved] reserved tracks"
