# Spare cell map

source [file join [file dirname [info script]] netlist_trace.tcl]
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Gather the groups, with the clock of their flops
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> group index]} {
    continue
  }
  dict set groups $group $index $inst
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    set domain [clock_source $clock]
    if {$domain eq ""} {
      error "spare: no clock behind [$inst getName]"
    }
    if {[dict exists $groups $group domain] && [dict get $groups $group domain] ne $domain} {
      error "spare: group $group has flops on two clocks"
    }
    dict set groups $group domain $domain
  }
}
if {[dict size $groups] == 0} {
  error "spare: no spare cells in $::env(INPUT_DB)"
}

# Write one line a cell, and note each group's centre
set map [open $::env(SPARE_MAP) w]
puts $map "# Spare cells of the routed layout, written by make spare_map (flow/spare_map.tcl)"
puts $map "instance,cell,x_um,y_um,orientation,clock"
set centres {}
set cells 0
set area 0
foreach group [lsort -integer [dict keys $groups]] {
  set members [dict get $groups $group]
  if {![dict exists $members domain]} {
    error "spare: group $group has no flop"
  }
  set domain [dict get $members domain]
  set x0 {}
  set y0 {}
  set x1 {}
  set y1 {}
  foreach index [lsort -integer [dict keys [dict remove $members domain]]] {
    set inst [dict get $members $index]
    set box [$inst getBBox]
    set master [$inst getMaster]
    puts $map "[$inst getName],[$master getName],[um [$box xMin]],[um [$box yMin]],[$inst getOrient],$domain"
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "spare: [$inst getName] is not fixed"
    }
    lappend x0 [$box xMin]
    lappend y0 [$box yMin]
    lappend x1 [$box xMax]
    lappend y1 [$box yMax]
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set cx [expr {([tcl::mathfunc::min {*}$x0] + [tcl::mathfunc::max {*}$x1]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$y0] + [tcl::mathfunc::max {*}$y1]) / 2}]
  lappend centres [list $cx $cy]
}
close $map

# Measure the distance from every logic cell to its nearest group, and the design's
# own cell count and area without the spares and the physical cells
set farthest 0
set where ""
set within 0
set reach [expr {16.0 * $dbu}]
set design_cells 0
set design_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr design_cells
  set design_area [expr {$design_area + [$master getWidth] * [$master getHeight]}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  foreach centre $centres {
    lassign $centre cx cy
    lappend nearest [expr {hypot($x - $cx, $y - $cy)}]
  }
  set distance [tcl::mathfunc::min {*}$nearest]
  if {$distance <= $reach} {
    incr within
  }
  if {$distance > $farthest} {
    set farthest $distance
    set where [$inst getName]
  }
}
puts "spare: [dict size $groups] groups, $cells cells, [format %.1f [expr {double($area) / $dbu / $dbu}]] um2"
puts "spare: design $design_cells cells, [format %.1f [expr {double($design_area) / $dbu / $dbu}]] um2 without spares and physical cells"
puts "spare: spares are [format %.2f [expr {100.0 * $area / $design_area}]]% of the design's cell area"
puts "spare: [format %.2f [expr {100.0 * $within / $design_cells}]]% of the logic cells lie within 16 um of a group"
puts "spare: farthest logic cell [um [expr {round($farthest)}]] um from a group ($where)"
