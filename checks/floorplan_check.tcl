# Floorplan and scan check

# Targets of every level
set plan_utilization 0.52
set plan_placed_utilization {0.50 0.60}
set plan_layers {M1 M7}
set plan_noc_layer M7
set plan_noc_period 3
set plan_least_gap 14.0
set plan_halo 2.0
set plan_chain_count 16
set plan_clock_window 5.0
set plan_port_buffer_reach 5.0
set plan_unbuffered_ports {lane* core_clk cfg_clk rx_clk}
set plan_macro_orients {R0 MX MY R180}
set plan_of_level {txbuf two_rows txbuf_north one_row}

# Two rows of txbuf: host west, lanes east
set plan_aspect 1.6
set plan_aspect_tolerance 0.05
set plan_bank_orient {north {lo R180 hi MX} south {lo MY hi R0}}
set plan_regfile_sides {u_desc_fetch west u_frame_fetch west u_page_mgr east}
set plan_pin_edges(two_rows) {
  left {host_* core_clk cfg_clk core_rst_n cfg_rst_n por_n}
  right {lane* pause_* rx_clk rx_rst_n}
  top {axi_*}
  bottom {scan_*}
}

# One row of txbuf_north: host south, lanes north
set plan_row_orient {lo R180 hi MX}
set plan_bank_channel 10.0
set plan_bank_gap 7.0
set plan_spine_after_bank 1
set plan_spine_width {14.0 20.0}
set plan_regfile_bands {u_desc_fetch south u_frame_fetch south u_page_mgr north}
set plan_pin_edges(one_row) {
  top {lane* pause_* rx_clk rx_rst_n}
  bottom {host_* core_clk cfg_clk core_rst_n cfg_rst_n por_n}
  left {axi_*}
  right {scan_*}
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

# Read the level's settings and the placed design
set level_name [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "txbuf"}]
if {![dict exists $plan_of_level $level_name]} {
  puts "floorplan_check: FAIL, no plan for the level $level_name"
  exit 1
}
set plan [dict get $plan_of_level $level_name]
puts "check: reading $::env(CHECK_SETTINGS) and $::env(CHECK_DEF), level $level_name, plan $plan"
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
judge [expr {$floorplan_plan eq $plan}] "floorplan plan setting $floorplan_plan"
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
if {$plan eq "two_rows"} {
  set same_orient 1
  dict for {row halves} $plan_bank_orient {
    dict for {half orient} $halves {
      if {![dict exists $bank_orient $row $half] || [dict get $bank_orient $row $half] ne $orient} {
        set same_orient 0
      }
    }
  }
  judge $same_orient "bank orientation setting as planned"
} else {
  set same_orient 1
  dict for {half orient} $plan_row_orient {
    if {![dict exists $row_orient $half] || [dict get $row_orient $half] ne $orient} {
      set same_orient 0
    }
  }
  judge $same_orient "bank orientation setting $row_orient, planned $plan_row_orient"
  judge [expr {$bank_channel == $plan_bank_channel && $bank_gap == $plan_bank_gap}] \
    "bank channel setting $bank_channel um, gap between banks $bank_gap um"
  judge [expr {$spine_after_bank == $plan_spine_after_bank && $spine_width >= [lindex $plan_spine_width 0]
    && $spine_width <= [lindex $plan_spine_width 1]}] \
    "spine setting $spine_width um after bank $spine_after_bank, planned [join $plan_spine_width { to }] um after bank $plan_spine_after_bank"
  set same_bands 1
  dict for {owner band} $plan_regfile_bands {
    if {![dict exists $regfile_places $owner] || [lindex [dict get $regfile_places $owner] 0] ne $band} {
      set same_bands 0
    }
  }
  judge $same_bands "register file band setting as planned"
}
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
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

# Macros upright or mirrored, none turned a quarter
set turned 0
foreach inst $macros {
  if {[$inst getOrient] ni $plan_macro_orients} {
    puts "check: [$inst getName] placed [$inst getOrient]"
    incr turned
  }
}
judge [expr {$turned == 0}] "every macro in [join [lrange $plan_macro_orients 0 end-1] {, }] or [lindex $plan_macro_orients end] ($turned turned)"

if {$plan eq "two_rows"} {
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
} else {
  # Find the eight bank macros, bank 0 first and the lo half ahead of the hi half
  set row_insts {}
  for {set bank 0} {$bank < 4} {incr bank} {
    foreach half {lo hi} {
      foreach inst $macros {
        if {[regexp "u_bank${bank}\\W+u_${half}\\W" [$inst getName]]} {
          lappend row_insts [list $bank $half $inst]
        }
      }
    }
  }
  set row_complete [expr {[llength $row_insts] == 8}]
  judge $row_complete "[llength $row_insts] bank macros, planned 8"
}

if {$plan eq "one_row" && $row_complete} {
  # Bank macros in one row across the core, west to east, in their orientations
  set bank_box {}
  foreach entry $row_insts {
    lassign $entry bank half inst
    dict set bank_box $bank $half [$inst getBBox]
    judge [expr {[$inst getOrient] eq [dict get $plan_row_orient $half]}] \
      "[$inst getName] [$inst getOrient], planned [dict get $plan_row_orient $half]"
  }
  set row_bottoms [lsort -integer -unique [lmap entry $row_insts {[[lindex $entry 2] getBBox] yMin}]]
  set row_low [lindex $row_bottoms 0]
  set row_high [tcl::mathfunc::max {*}[lmap entry $row_insts {[[lindex $entry 2] getBBox] yMax}]]
  judge [expr {[llength $row_bottoms] == 1}] "bank macros in one row at y [join [lmap y $row_bottoms {um $y}] {, }] um"
  set in_order 1
  set previous ""
  foreach entry $row_insts {
    set box [[lindex $entry 2] getBBox]
    if {$previous ne "" && [$box xMin] < $previous} {
      set in_order 0
    }
    set previous [$box xMax]
  }

  # The row sets the core's width, which the flow rounds up to the site
  set row_west [[dict get $bank_box 0 lo] xMin]
  set row_east [[dict get $bank_box 3 hi] xMax]
  judge [expr {$in_order && $row_west == [core xMin] && [core xMax] - $row_east < [$site getWidth]}] \
    "banks 0 to 3 west to east, lo west of hi, [um $row_west] to [um $row_east] um in a core of [um [core xMin]] to [um [core xMax]] um"
  set south_band [expr {$row_low - [core yMin]}]
  set north_band [expr {[core yMax] - $row_high}]
  judge [expr {$south_band > 0 && $north_band > 0}] \
    "row between a south band of [um $south_band] um and a north band of [um $north_band] um"

  # Channels inside the banks, gaps between them, and the spine
  set site_width [$site getWidth]
  set channels {}
  set channels_ok 1
  for {set bank 0} {$bank < 4} {incr bank} {
    set channel [expr {[[dict get $bank_box $bank hi] xMin] - [[dict get $bank_box $bank lo] xMax]}]
    lappend channels [um $channel]
    if {$channel < round($plan_bank_channel * $dbu) || $channel >= round($plan_bank_channel * $dbu) + $site_width} {
      set channels_ok 0
    }
  }
  judge $channels_ok "channels of [join $channels {, }] um inside the banks, planned $plan_bank_channel um"
  set gaps {}
  set gaps_ok 1
  for {set bank 0} {$bank < 3} {incr bank} {
    set from [[dict get $bank_box $bank hi] xMax]
    set to [[dict get $bank_box [expr {$bank + 1}] lo] xMin]
    if {$bank == $plan_spine_after_bank} {
      set spine_low $from
      set spine_high $to
      continue
    }
    lappend gaps [um [expr {$to - $from}]]
    if {$to - $from < round($plan_bank_gap * $dbu) || $to - $from >= round($plan_bank_gap * $dbu) + $site_width} {
      set gaps_ok 0
    }
  }
  judge $gaps_ok "gaps of [join $gaps {, }] um between banks, planned $plan_bank_gap um"
  set spine_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $spine_low && [$box xMax] <= $spine_high && [$box yMin] >= $row_low && [$box yMax] <= $row_high} {
      incr spine_rows
    }
  }
  set spine [expr {$spine_high - $spine_low}]
  judge [expr {$spine >= round([lindex $plan_spine_width 0] * $dbu) && $spine <= round([lindex $plan_spine_width 1] * $dbu)
    && $spine_rows > 0}] \
    "spine [um $spine] um wide after bank $plan_spine_after_bank, planned [join $plan_spine_width { to }] um, $spine_rows rows in it"

  # Register files in their bands
  set found {}
  foreach inst $macros {
    if {[regexp {^(u_[a-z_]+)\W} [$inst getName] -> owner] && [dict exists $plan_regfile_bands $owner]} {
      set box [$inst getBBox]
      set band [expr {[$box yMax] <= $row_low ? "south" : ([$box yMin] >= $row_high ? "north" : "middle")}]
      judge [expr {$band eq [dict get $plan_regfile_bands $owner]}] \
        "[$inst getName] in the $band band, planned [dict get $plan_regfile_bands $owner]"
      lappend found $owner
    }
  }
  foreach owner [dict keys $plan_regfile_bands] {
    if {$owner ni $found} {
      judge 0 "register file of $owner placed"
    }
  }
}

# Macros on the placement grid, with their pins on the routing tracks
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
    # A sliver narrower than one site, left where the row's width is rounded to the
    # site grid, holds no cell and needs no blockage
    if {$to - $from >= $site_width && $to - $from < $plan_least_gap * $dbu} {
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

# Pins on their edges
set wrong_edges 0
set high_pins 0
set pin_x {}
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
  foreach {side patterns} $plan_pin_edges($plan) {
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
  dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
  dict set pin_y $name [expr {([$box yMin] + [$box yMax]) / 2}]
}
judge [expr {$wrong_edges == 0}] "pins on their edges ($wrong_edges misplaced)"
judge [expr {$high_pins == 0}] "no signal pin above [lindex $plan_layers 1]"

if {$plan eq "two_rows"} {
  # Clocks at the middle of the west band, lanes top to bottom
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
} else {
  # Clocks below the middle of the spine
  foreach clock {core_clk cfg_clk} {
    if {[info exists spine_low]} {
      set offset [expr {abs([dict get $pin_x $clock] - ($spine_low + $spine_high) / 2)}]
      judge [expr {$offset <= $plan_clock_window * $dbu}] "$clock [um $offset] um from the middle of the spine"
    } else {
      judge 0 "$clock at the middle of the spine, which the row does not give"
    }
  }

  # Lanes west to east, each lane's pins round its clock
  set lane 0
  set previous_high ""
  set lanes_ordered 1
  set lanes_east ""
  while {[dict exists $pin_x lane${lane}_clk]} {
    set xs {}
    dict for {name x} $pin_x {
      if {[string match "lane${lane}_data*" $name] || [string match "lane${lane}_ctrl*" $name]} {
        lappend xs $x
      }
    }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set clock_x [dict get $pin_x lane${lane}_clk]
    if {$clock_x < $low || $clock_x > $high || ($previous_high ne "" && $low <= $previous_high)} {
      puts "check: lane $lane pins [um $low] to [um $high], clock at [um $clock_x]"
      set lanes_ordered 0
    }
    set previous_high $high
    set lanes_east [expr {$lanes_east eq "" ? $high : max($lanes_east, $high)}]
    incr lane
  }
  judge [expr {$lane == 8 && $lanes_ordered}] "$lane lanes west to east, each clock among its lane's pins"

  # Pause handshake and receive clock east of the lanes
  set pause_x [dict values [dict filter $pin_x script {name x} {
    expr {[string match pause_* $name] || $name in {rx_clk rx_rst_n}}
  }]]
  set pause_west [expr {[llength $pause_x] > 0 ? [tcl::mathfunc::min {*}$pause_x] : ""}]
  judge [expr {$pause_west ne "" && $lanes_east ne "" && $pause_west > $lanes_east}] \
    "[llength $pause_x] pause and receive pins east of the lanes, from [expr {$pause_west eq "" ? "none" : [um $pause_west]}] um"

  # Register bus and scan beside the north band
  foreach {group pattern} {AXI4-Lite axi_* scan scan_*} {
    set ys [dict values [dict filter $pin_y key $pattern]]
    set lowest [expr {[llength $ys] > 0 ? [tcl::mathfunc::min {*}$ys] : ""}]
    judge [expr {$lowest ne "" && [info exists row_high] && $lowest >= $row_high}] \
      "[llength $ys] $group pins beside the north band, lowest at [expr {$lowest eq "" ? "none" : [um $lowest]}] um"
  }
}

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
