# Spare cells

set db [ord::get_db]
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set margin [expr {round($spare_edge_margin * $dbu)}]
set search [expr {round($spare_search * $dbu)}]
set widest_search [expr {$pitch / 2}]
set halo [expr {round($macro_halo * $dbu)}]

# Collect the fixed cells, macros with their halo, and the blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_box {x0 y0 x1 y1} {
  foreach box $::obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# Index the row segments by height
set row_height 0
set site_width 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}

proc row_segment {y x0 x1} {
  if {![dict exists $::rows $y]} {
    return ""
  }
  foreach segment [dict get $::rows $y] {
    lassign $segment sx0 sx1 orient
    if {$sx0 <= $x0 && $x1 <= $sx1} {
      return $segment
    }
  }
  return ""
}

# Find the width of each row of the group
set widths {}
foreach row_cells $spare_rows {
  set width 0
  foreach cell $row_cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spare: no cell $cell"
    }
    incr width [$master getWidth]
  }
  lappend widths $width
}
set group_width [tcl::mathfunc::max {*}$widths]
set group_rows [llength $spare_rows]

# Note where the logic and the flops of each clock domain sit after the first placement
set cells {}
set domain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend cells [list $x $y]
  if {[$inst findITerm SI] ne "NULL"} {
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock in $spare_domains} {
      lappend domain_flops [list $x $y $clock]
    }
  }
}

proc count_near {points x y radius} {
  set count 0
  foreach point $points {
    if {abs([lindex $point 0] - $x) <= $radius && abs([lindex $point 1] - $y) <= $radius} {
      incr count
    }
  }
  return $count
}

# Find the nearest free place for a group within a distance of a grid point: the
# group's rows must lie in row segments and clear of every fixed cell, macro halo,
# blockage and group placed before
proc group_place {x y search} {
  set best ""
  set best_distance 0
  set ys [lsort -integer [dict keys $::rows]]
  foreach row_y $ys {
    if {abs($row_y - $y) > $search} {
      continue
    }
    for {set dx [expr {-$search}]} {$dx <= $search} {incr dx [expr {4 * $::site_width}]} {
      set x0 [expr {$x + $dx - $::group_width / 2}]
      set x0 [expr {$x0 - (($x0 - [$::core xMin]) % $::site_width)}]
      set x1 [expr {$x0 + $::group_width}]
      set fits 1
      for {set index 0} {$index < $::group_rows} {incr index} {
        set y0 [expr {$row_y + $index * $::row_height}]
        if {[row_segment $y0 $x0 $x1] eq ""} {
          set fits 0
          break
        }
      }
      set y1 [expr {$row_y + $::group_rows * $::row_height}]
      if {!$fits || ![free_box $x0 $row_y $x1 $y1]} {
        continue
      }
      set distance [expr {abs($dx) + abs($row_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $x0 $row_y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Tell whether a point lies on a macro, where a narrow strip of logic beside it can
# leave no room for a group within reach
proc on_macro {x y} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Walk the staggered grid and keep the points that lie over logic. A row whose
# points stop more than half a pitch short of the core's edge gets one more point
# at the edge.
set places {}
set points 0
set grid_row 0
set left [expr {[$core xMin] + $margin + $group_width / 2}]
set right [expr {[$core xMax] - $margin - $group_width / 2}]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  set offset [expr {($grid_row % 2) * $pitch / 2}]
  set xs {}
  for {set x [expr {[$core xMin] + $pitch / 2 + $offset}]} {$x <= $right} {incr x $pitch} {
    if {$x >= $left} {
      lappend xs $x
    }
  }
  if {[lindex $xs 0] - $left > $pitch / 2} {
    set xs [linsert $xs 0 $left]
  }
  if {$right - [lindex $xs end] > $pitch / 2} {
    lappend xs $right
  }
  foreach x $xs {
    if {$y < [$core yMin] + $margin || $y + $group_rows * $row_height > [$core yMax] - $margin} {
      continue
    }
    if {[count_near $cells $x $y [expr {$pitch / 2}]] < $spare_min_neighbours} {
      continue
    }
    # Widen the search to half a pitch where the band is full near the point, and
    # stop rather than leave a hole in the grid
    set point "[format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]] um"
    set place [group_place $x $y $search]
    if {$place eq ""} {
      set place [group_place $x $y $widest_search]
      if {$place eq "" && [on_macro $x $y]} {
        puts "spare: grid point at $point lies on a macro with no free place within\
          [format %.1f [expr {double($widest_search) / $dbu}]] um, left out"
        continue
      }
      if {$place eq ""} {
        error "spare: no free place within [format %.1f [expr {double($widest_search) / $dbu}]] um of the grid point at $point"
      }
      lassign $place place_x place_y
      puts "spare: grid point at $point moved to [format %.2f [expr {double($place_x) / $dbu}]] [format %.2f [expr {double($place_y) / $dbu}]] um"
    }
    lappend places $place
    lassign $place place_x place_y
    lappend obstacles [list $place_x $place_y [expr {$place_x + $group_width}] [expr {$place_y + $group_rows * $row_height}]]
    incr points
  }
  incr grid_row
}

# Make each group: cells abutted in their rows and fixed, inputs on the group's tie
# cell, outputs open, flops on the clock of the flops around them and on scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
set group 0
set spare_cells 0
set spare_area 0
foreach place $places {
  lassign $place x0 y0
  set domain [lindex $spare_domains 0]
  set best 0
  foreach clock $spare_domains {
    set count 0
    foreach flop $domain_flops {
      lassign $flop fx fy fclock
      if {$fclock eq $clock && abs($fx - $x0) <= $pitch / 2 && abs($fy - $y0) <= $pitch / 2} {
        incr count
      }
    }
    if {$count > $best} {
      set best $count
      set domain $clock
    }
  }
  set clock_net [[$block findBTerm $domain] getNet]

  set tie_net [odb::dbNet_create $block "spare_${group}_tie"]
  set inputs {}
  set index 0
  for {set row 0} {$row < $group_rows} {incr row} {
    set y [expr {$y0 + $row * $row_height}]
    set orient [lindex [row_segment $y $x0 [expr {$x0 + $group_width}]] 2]
    set x $x0
    foreach cell [lindex $spare_rows $row] {
      set master [$db findMaster $cell]
      set inst [odb::dbInst_create $block $master "spare_${group}_$index"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      incr index
      incr spare_cells
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]

      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getIoType] eq "OUTPUT"} {
          if {[string match TIE* $cell]} {
            $iterm connect $tie_net
          }
          continue
        }
        switch -- $pin {
          CLK {$iterm connect $clock_net}
          SE {$iterm connect $scan_enable}
          SI {}
          default {$iterm connect $tie_net}
        }
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_net setDoNotTouch 1
  puts "spare: group $group at [format %.2f [expr {double($x0) / $dbu}]] [format %.2f [expr {double($y0) / $dbu}]] um on $domain"
  incr group
}
global_connect
puts "spare: $group groups on $points grid points, $spare_cells cells, [format %.1f [expr {double($spare_area) / $dbu / $dbu}]] um2"
