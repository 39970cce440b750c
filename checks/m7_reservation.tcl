# NoC track reservation on the routed design

# Read the flow's settings, the kit and the routed design
set def $::env(CHECK_DEF)
set settings $::env(CHECK_SETTINGS)
foreach path [list $def $settings] {
  if {![file readable $path]} {
    puts "m7_reservation: FAIL, cannot read $path"
    exit 1
  }
}
source $settings
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
puts "m7_reservation: reading $def"
read_def $def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer $noc_layer]
if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} {
  puts "m7_reservation: FAIL, $noc_layer is no vertical routing layer"
  exit 1
}

# Find the reserved tracks as the flow does: every period-th track from the first
set tracks {}
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $layer} {
    set tracks [$grid getGridX]
  }
}
if {[llength $tracks] == 0} {
  puts "m7_reservation: FAIL, no $noc_layer tracks in $def"
  exit 1
}
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index $noc_track_period} {
  lappend reserved [lindex $tracks $index]
}
puts "m7_reservation: [llength $reserved] of [llength $tracks] $noc_layer tracks reserved, every $noc_track_period. from x = [lindex $reserved 0]"

# Keep every shape clear of a reserved wire by the layer's spacing
# A shape nearer than that to a track's centre line would break spacing to the top's wire there.
set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set blocked 0
set examples {}
proc judge_box {owner x_low y_low x_high y_high} {
  set index [lsearch -sorted -integer -bisect $::reserved [expr {$x_high + $::reach - 1}]]
  if {$index >= 0 && [lindex $::reserved $index] > $x_low - $::reach} {
    incr ::blocked
    if {[llength $::examples] < 10} {
      lappend ::examples "$owner at ($x_low $y_low) ($x_high $y_high) on the track at x = [lindex $::reserved $index]"
    }
  }
}

# Take a via's boxes on the layer, placed at the via's position
proc via_boxes {via x_low y_low} {
  set origin [$via getBBox]
  set dx [expr {$x_low - [$origin xMin]}]
  set dy [expr {$y_low - [$origin yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::layer} {
      lappend boxes [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }
  return $boxes
}

# Check the signal and clock wiring
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set boxes [via_boxes $via [$shape xMin] [$shape yMin]]
      } elseif {[$shape getTechLayer] eq $layer} {
        set boxes [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      } else {
        continue
      }
      foreach box $boxes {
        incr shapes
        judge_box "net [$net getName]" {*}$box
      }
    }
  }
}
puts "m7_reservation: $shapes signal shapes on $noc_layer"

# Check the supply wiring
set shapes 0
foreach net [$block getNets] {
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set boxes [via_boxes $via [$box xMin] [$box yMin]]
      } elseif {[$box getTechLayer] eq $layer} {
        set boxes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      } else {
        continue
      }
      foreach corners $boxes {
        incr shapes
        judge_box "supply [$net getName]" {*}$corners
      }
    }
  }
}
puts "m7_reservation: $shapes supply shapes on $noc_layer"

# Check the block pins
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        judge_box "pin [$port getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Judge the reservation
foreach example $examples {
  puts "m7_reservation: $example"
}
set figures "[llength $reserved] reserved $noc_layer tracks, $blocked shapes within [expr {double($reach) / [$block getDbUnitsPerMicron]}] um of one (limit 0)"
if {$blocked > 0} {
  puts "m7_reservation: FAIL, $figures"
  exit 1
}
puts "m7_reservation: PASS, $figures"
exit 0
