# V7 arrays at M7 line ends

# The kit's M8_M7 via rule gives M7 no enclosure, so the grid generator fills the whole
# M7/M8 overlap with cuts. Where an M7 strap ends under an M8 strap, as at the core's north
# edge, its last cut lies 4 nm from the line end against the 11 nm that the design rules
# ask. Take rows off each such array, keeping it centred, until both ends clear the strap
# ends by that much.
set via_end_clearance [expr {round(0.011 * $dbu)}]
set v7_layer [$tech findLayer V7]
set m7_layer [$tech findLayer M7]
set trimmed_arrays 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # Collect the net's M7 straps and its V7 arrays
  set straps {}
  set arrays {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $m7_layer} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via ne "NULL" && [$via hasParams] && [[$via getViaParams] getCutLayer] eq $v7_layer} {
        lappend arrays [list $swire $box $via]
      }
    }
  }

  foreach array $arrays {
    lassign $array swire box via
    set params [$via getViaParams]
    lassign [$box getViaXY] x y
    set strap {}
    foreach candidate $straps {
      lassign $candidate strap_x0 strap_y0 strap_x1 strap_y1
      if {$x > $strap_x0 && $x < $strap_x1 && $y >= $strap_y0 && $y <= $strap_y1} {
        set strap $candidate
        break
      }
    }
    if {$strap eq ""} {
      error "via_ends: V7 array at ($x, $y) on $net_name lies on no M7 strap"
    }
    lassign $strap strap_x0 strap_y0 strap_x1 strap_y1

    # Take rows off while a cut lies too near a strap end
    set rows [$params getNumCutRows]
    set cut [$params getYCutSize]
    set pitch [expr {$cut + [$params getYCutSpacing]}]
    set new_rows $rows
    while {$new_rows > 1} {
      set half_span [expr {(($new_rows - 1) * $pitch + $cut) / 2}]
      if {$y + $half_span + $via_end_clearance <= $strap_y1 && $y - $half_span - $via_end_clearance >= $strap_y0} {
        break
      }
      incr new_rows -1
    }
    if {$new_rows == $rows} {
      continue
    }

    # Place a copy of the array with fewer rows and the same M8 patch
    set name "[$via getName]_ends_${new_rows}"
    set new_via [$block findVia $name]
    if {$new_via eq "NULL"} {
      set new_via [odb::dbVia_create $block $name]
      $new_via setViaGenerateRule [$via getViaGenerateRule]
      set removed [expr {($rows - $new_rows) * $pitch / 2}]
      $params setNumCutRows $new_rows
      $params setYTopEnclosure [expr {[$params getYTopEnclosure] + $removed}]
      $new_via setViaParams $params
    }
    set shape [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $new_via $x $y $shape
    incr trimmed_arrays
  }
}
puts "via_ends: $trimmed_arrays V7 arrays trimmed at M7 line ends"
