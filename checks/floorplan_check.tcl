# Floorplan and scan check

# Targets
set plan_utilization 0.52
set plan_aspect 1.6
set plan_aspect_tolerance 0.05
set plan_placed_utilization {0.50 0.60}
set plan_layers {M1 M7}
set plan_noc_layer M7
set plan_noc_period 3
set plan_least_gap 14.0
set plan_halo 2.0
set plan_chain_count 16
set plan_clock_window 5.0
set plan_bank_orient {north {lo R180 hi MX} south {lo MY hi R0}}
set plan_regfile_sides {u_desc_fetch west u_frame_fetch west u_page_mgr east}
set plan_port_buffer_reach 5.0
set plan_unbuffered_ports {lane* core_clk cfg_clk rx_clk}
set plan_pin_edges {
  left {host_* core_clk cfg_clk core_rst_n cfg_rst_n por_n}
  right {lane* pause_* rx_clk rx_rst_n}
  top {axi_*}
  bottom {scan_*}
}

set failures 0
proc judge {ok text} {
  if {$ok} {
    puts "ok: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

# Read the settings and the placed design
puts "check: reading $::env(CHECK_SETTINGS) and $::env(CHECK_DEF)"
source $::env(CHECK_SETTINGS)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Hold the settings to the targets
judge [expr {$target_utilization == $plan_utilization}] "starting utilization setting $target_utilization"
set level(low) [[$tech findLayer $min_routing_layer] getRoutingLevel]
set level(high) [[$tech findLayer $max_routing_layer] getRoutingLevel]
set level(first) [[$tech findLayer [lindex $plan_layers 0]] getRoutingLevel]
set level(last) [[$tech findLayer [lindex $plan_layers 1]] getRoutingLevel]
judge [expr {$level(low) >= $level(first) && $level(high) == $level(last)}] \
  "signal layers $min_routing_layer to $max_routing_layer within [join $plan_layers { to }], up to the last"
judge [expr {$noc_layer eq $plan_noc_layer && $noc_track_period == $plan_noc_period}] \
  "NoC reservation setting: every $noc_track_period. track of $noc_layer"
judge [expr {$narrow_gap >= $plan_least_gap && $macro_halo >= $plan_halo}] \
  "gaps under $narrow_gap um blocked, halo $macro_halo um"
set same_orient 1
dict for {row halves} $plan_bank_orient {
  dict for {half orient} $halves {
    if {![dict exists $bank_orient $row $half] || [dict get $bank_orient $row $half] ne $orient} {
      set same_orient 0
    }
  }
}
judge $same_orient "bank orientation setting as planned"
judge [expr {$port_buffer_reach == $plan_port_buffer_reach}] "port buffer reach setting $port_buffer_reach um"
judge [expr {$scan_chain_count == $plan_chain_count && [tcl::mathop::+ {*}[dict values $scan_chains]] == $plan_chain_count}] \
  "$scan_chain_count scan chains, by domain $scan_chains"

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# Take the core as the rows and macros together, since a DEF does not keep it
set bounds {}
foreach row [$block getRows] {
  lappend bounds [$row getBBox]
}
foreach inst $macros {
  lappend bounds [$inst getBBox]
}
set core [dict create \
  xMin [tcl::mathfunc::min {*}[lmap box $bounds {$box xMin}]] \
  yMin [tcl::mathfunc::min {*}[lmap box $bounds {$box yMin}]] \
  xMax [tcl::mathfunc::max {*}[lmap box $bounds {$box xMax}]] \
  yMax [tcl::mathfunc::max {*}[lmap box $bounds {$box yMax}]]]
proc core {side} {
  return [dict get $::core $side]
}

# Utilization over the rows, which the flow cuts round every keep-out
set row_area 0.0
set narrow_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  if {[$box dx] < $plan_least_gap * $dbu} {
    incr narrow_rows
  }
}
set utilization [expr {$cell_area / $row_area}]
judge [expr {$utilization >= [lindex $plan_placed_utilization 0] && $utilization <= [lindex $plan_placed_utilization 1]}] \
  "placed utilization [format %.3f $utilization] of [um [expr {$row_area / $dbu}]] um2 free"
judge [expr {$narrow_rows == 0}] "no row narrower than $plan_least_gap um ($narrow_rows found)"
set core_width [expr {[core xMax] - [core xMin]}]
set core_height [expr {[core yMax] - [core yMin]}]
set aspect [expr {double($core_height) / $core_width}]
judge [expr {abs($aspect / $plan_aspect - 1) <= $plan_aspect_tolerance}] \
  "core [um $core_width] x [um $core_height] um, taller than wide at 1:[format %.2f $aspect], planned 1:$plan_aspect"

# Bank macros in their orientations, register files at their band edges
set band_low [core yMin]
set band_high [core yMax]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[regexp {u_bank(\d+)\W+u_(lo|hi)\W} $name -> bank half]} {
    set row [expr {[$box yMin] - [core yMin] < [core yMax] - [$box yMax] ? "south" : "north"}]
    judge [expr {[$inst getOrient] eq [dict get $plan_bank_orient $row $half]}] "$name [$inst getOrient] in the $row row"
    if {$row eq "south"} {
      set band_low [expr {max($band_low, [$box yMax])}]
    } else {
      set band_high [expr {min($band_high, [$box yMin])}]
    }
  }
}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {^(u_[a-z_]+)\W} $name -> owner] && [dict exists $plan_regfile_sides $owner]} {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set side [expr {$middle < ([core xMin] + [core xMax]) / 2 ? "west" : "east"}]
    judge [expr {$side eq [dict get $plan_regfile_sides $owner] && [$box yMin] >= $band_low && [$box yMax] <= $band_high}] \
      "$name in the band, $side"
  }
}

# Macros on the placement grid, with their pins on the routing tracks
set site [[lindex [$block getRows] 0] getSite]
set row_origin [[lindex [$block getRows] 0] getOrigin]
set off_grid 0
foreach inst $macros {
  set box [$inst getBBox]
  if {([$box xMin] - [lindex $row_origin 0]) % [$site getWidth] != 0 ||
      ([$box yMin] - [lindex $row_origin 1]) % [$site getHeight] != 0} {
    puts "check: [$inst getName] off the placement grid"
    incr off_grid
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [[$block findTrackGrid $layer] getGridY]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($y - [lindex $tracks 0]) % ([lindex $tracks 1] - [lindex $tracks 0]) != 0} {
      puts "check: [$inst getName] pin [[$iterm getMTerm] getName] off the [$layer getName] tracks"
      incr off_grid
    }
    break
  }
}
judge [expr {$off_grid == 0}] "macros on the placement grid, pins on tracks ($off_grid not)"

# Keep-outs: hard blockages over gaps under the least width, and no cell near a macro
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}
proc covered {x0 y0 x1 y1} {
  foreach box $::blockages {
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      return 1
    }
  }
  return 0
}
set rows_of_macros {}
foreach inst $macros {
  dict lappend rows_of_macros [[$inst getBBox] yMin] $inst
}
set gaps 0
set open_gaps 0
dict for {y members} $rows_of_macros {
  set edges [list [list [core xMin] [core xMin]]]
  foreach inst $members {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax]]
  }
  lappend edges [list [core xMax] [core xMax]]
  set edges [lsort -integer -index 0 $edges]
  set y1 [[[lindex $members 0] getBBox] yMax]
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set from [lindex $edges $index-1 1]
    set to [lindex $edges $index 0]
    if {$to > $from && $to - $from < $plan_least_gap * $dbu} {
      incr gaps
      if {![covered $from $y $to $y1]} {
        puts "check: gap [um $from] to [um $to] at y [um $y] is not blocked"
        incr open_gaps
      }
    }
  }
}
judge [expr {$open_gaps == 0}] "$gaps channels and gaps under $plan_least_gap um blocked"
set halo_dbu [expr {round($plan_halo * $dbu)}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      incr intruders
    }
  }
}
judge [expr {$intruders == 0}] "no cell within $plan_halo um of a macro ($intruders found)"

# Pins on their edges, clocks at the middle of the west band, lanes in order
set wrong_edges 0
set high_pins 0
set pin_y {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set layer [[lindex [$pin getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > $level(last)} {
    incr high_pins
  }
  if {[$box xMin] <= [$die xMin]} {
    set edge left
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge right
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge top
  } else {
    set edge bottom
  }
  set expected ""
  foreach {side patterns} $plan_pin_edges {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$edge ne $expected} {
    puts "check: $name on the $edge edge, not $expected"
    incr wrong_edges
  }
  dict set pin_y $name [expr {([$box yMin] + [$box yMax]) / 2}]
}
judge [expr {$wrong_edges == 0}] "pins on their edges ($wrong_edges misplaced)"
judge [expr {$high_pins == 0}] "no signal pin above [lindex $plan_layers 1]"
set band_middle [expr {($band_low + $band_high) / 2}]
foreach clock {core_clk cfg_clk} {
  set offset [expr {abs([dict get $pin_y $clock] - $band_middle)}]
  judge [expr {$offset <= $plan_clock_window * $dbu}] "$clock [um $offset] um from the middle of the west band"
}
set lane 0
set previous_low ""
set lanes_ordered 1
while {[dict exists $pin_y lane${lane}_clk]} {
  set ys {}
  dict for {name y} $pin_y {
    if {[string match "lane${lane}_data*" $name] || [string match "lane${lane}_ctrl*" $name]} {
      lappend ys $y
    }
  }
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set clock_y [dict get $pin_y lane${lane}_clk]
  if {$clock_y < $low || $clock_y > $high || ($previous_low ne "" && $high >= $previous_low)} {
    puts "check: lane $lane pins [um $low] to [um $high], clock at [um $clock_y]"
    set lanes_ordered 0
  }
  set previous_low $low
  incr lane
}
judge [expr {$lane == 8 && $lanes_ordered}] "$lane lanes top to bottom, each clock among its lane's pins"

# Port buffers: the only cell on each pin's net is the buffer named after the pin,
# within the reach of the pin, centre to centre along x and y
set buffered 0
set strangers {}
set farthest 0.0
set farthest_pin ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  set skip 0
  foreach pattern $plan_unbuffered_ports {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  set iterms [$net getITerms]
  if {$skip || [llength $iterms] == 0 || [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  incr buffered
  set inst [[lindex $iterms 0] getInst]
  set buffer_name "[regsub -all {\W} $name _]_port"
  if {[llength $iterms] != 1 || [$inst getName] ne $buffer_name || ![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
    lappend strangers "$name ([$inst getName])"
    continue
  }
  set box [$bterm getBBox]
  set inst_box [$inst getBBox]
  set distance [expr {(abs([$box xMin] + [$box xMax] - [$inst_box xMin] - [$inst_box xMax])
    + abs([$box yMin] + [$box yMax] - [$inst_box yMin] - [$inst_box yMax])) / 2.0 / $dbu}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_pin $name
  }
}
if {[llength $strangers] > 0} {
  puts "check: first or last cell not the port buffer at [lrange $strangers 0 9]"
}
judge [expr {$buffered > 0 && [llength $strangers] == 0}] \
  "every pin's first or last cell is its port buffer ($buffered pins, [llength $strangers] not)"
judge [expr {$farthest <= $plan_port_buffer_reach}] \
  "port buffers within $plan_port_buffer_reach um of their pins, farthest [format %.2f $farthest] um ($farthest_pin)"

# NoC tracks: every reserved track covered across the die, and no supply wire on one
set noc_tech_layer [$tech findLayer $plan_noc_layer]
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $noc_tech_layer} {
    set tracks [$grid getGridX]
  }
}
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $noc_tech_layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set reserved [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set missing 0
for {set index 0} {$index < [llength $tracks]} {incr index $plan_noc_period} {
  if {![dict exists $reserved [lindex $tracks $index]]} {
    incr missing
  }
}
judge [expr {$missing == 0}] "[dict size $reserved] $plan_noc_layer tracks reserved, $missing missing"
set half_width [expr {[$noc_tech_layer getWidth] / 2}]
set supply_on_noc 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $noc_tech_layer} {
        continue
      }
      dict for {x unused} $reserved {
        if {[$box xMin] < $x + $half_width && [$box xMax] > $x - $half_width} {
          incr supply_on_noc
        }
      }
    }
  }
}
judge [expr {$supply_on_noc == 0}] "no supply wire on a reserved track ($supply_on_noc found)"

# Scan: trace each flop's clock and data back through buffers, gates and inverters
proc source_of {iterm kinds} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set next ""
    foreach {pattern pin} $kinds {
      if {[string match $pattern $master_name]} {
        set next [$inst findITerm $pin]
        break
      }
    }
    if {$next eq ""} {
      return [list cell $inst $inversions]
    }
    if {[string match *INV* $master_name]} {
      incr inversions
    }
    set iterm $next
  }
  return ""
}
# Repair also buffers with the clock buffers and inverters (CKINVDC)
set clock_kinds {ICG* CLK BUF* A INV* A CKINV* A CKBUF* A}
set data_kinds {BUF* A INV* A CKINV* A CKBUF* A}
set enable_kinds {BUF* A INV* A CKINV* A CKBUF* A}

set domain {}
set enable_faults 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  set se [$inst findITerm SE]
  if {$se ne "NULL"} {
    lassign [source_of $se $enable_kinds] kind name inversions
    if {$kind ne "port" || $name ne "scan_en" || $inversions % 2 != 0} {
      incr enable_faults
    }
  }
  if {$si ne "NULL"} {
    dict set domain $inst [lindex [source_of [$inst findITerm CLK] $clock_kinds] 1]
  }
}
judge [expr {$enable_faults == 0}] "scan_en drives every SE pin, of flops and clock gates ($enable_faults not)"

# Walk each chain from scan_in to scan_out, through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]] &&
        [reaches_port [[$inst findITerm Y] getNet] $port]} {
      return 1
    }
  }
  return 0
}
set planned {}
dict for {clock count} $scan_chains {
  for {set index 0} {$index < $count} {incr index} {
    lappend planned $clock
  }
}
set stitched {}
for {set chain 0} {$chain < $plan_chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set clocks {}
  set length 0
  set last ""
  while {$net ne "NULL" && ![reaches_port $net "scan_out\[$chain\]"]} {
    set next [scan_loads $net]
    if {[llength $next] != 1 || [dict exists $stitched [lindex $next 0]]} {
      break
    }
    set last [lindex $next 0]
    dict set stitched $last $chain
    dict set clocks [dict get $domain $last] 1
    incr length
    set net [[$last findITerm QN] getNet]
  }
  set closed [expr {$net ne "NULL" && $length > 0 && [reaches_port $net "scan_out\[$chain\]"]}]
  set first_stage 0
  if {$closed} {
    lassign [source_of [$last findITerm D] $data_kinds] kind driver
    set first_stage [expr {$kind eq "port" ||
      ($kind eq "cell" && [dict exists $domain $driver] && [dict get $domain $driver] ne [dict get $domain $last])}]
  }
  judge [expr {$closed && [dict keys $clocks] eq [list [lindex $planned $chain]] && !$first_stage}] \
    "chain $chain: $length flops on [dict keys $clocks], planned [lindex $planned $chain], ends on no synchronizer"
}
judge [expr {[dict size $stitched] == [dict size $domain]}] "[dict size $stitched] of [dict size $domain] scan flops on a chain"

if {$failures > 0} {
  puts "floorplan_check: FAIL, $failures items failed"
  exit 1
}
puts "floorplan_check: PASS"
exit 0
