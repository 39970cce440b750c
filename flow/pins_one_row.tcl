# Pin regions of the one-row floorplan: lanes north, host south

set inset [expr {round($edge_pin_inset * $dbu)}]
set clearance [expr {round($regfile_pin_clearance * $dbu)}]

# Put the clocks at the middle of the south edge, below the spine
set spine_middle [um [expr {$core_lx + ($spine_x0 + $spine_x1) / 2}]]
set_io_pin_constraint -pin_names {core_clk cfg_clk} \
  -region bottom:[expr {$spine_middle - $clock_pin_window}]-[expr {$spine_middle + $clock_pin_window}]

# Put the host bridge and the resets on the south edge either side of the two register
# files beside the spine, so that every port buffer can stand at its pin
set south_west [um [expr {[lindex $regfile_box(u_desc_fetch) 0] - $halo - $clearance}]]
set south_east [um [expr {[lindex $regfile_box(u_frame_fetch) 2] + $halo + $clearance}]]
set west_ports [concat [ports_like {host_rd_* core_rst_n cfg_rst_n por_n}] [bus_bits host_cpl_data 0 255]]
set east_ports [concat [ports_like {host_cpl_valid host_cpl_ready host_cpl_tag* host_cpl_last host_cpl_err}] \
  [bus_bits host_cpl_data 256 511]]
set_io_pin_constraint -pin_names $west_ports -region bottom:[um [expr {$core_lx + $inset}]]-$south_west
set_io_pin_constraint -pin_names $east_ports -region bottom:$south_east-[um [expr {$core_ux - $inset}]]

# Put the register bus at the north end of the west edge and scan at the north end of
# the east edge
set side_low [expr {[um [expr {$core_uy - $inset}]] - $side_pin_stretch}]
set side_high [um [expr {$core_uy - $inset}]]
set_io_pin_constraint -pin_names [ports_like {axi_*}] -region left:$side_low-$side_high
set_io_pin_constraint -pin_names [ports_like {scan_*}] -region right:$side_low-$side_high

# Put the pause handshake and the receive clock at the east end of the north edge
set pause_high [um [expr {$core_ux - $inset}]]
set pause_low [expr {$pause_high - $pause_pin_stretch}]
set_io_pin_constraint -pin_names [ports_like {pause_* rx_clk rx_rst_n}] -region top:$pause_low-$pause_high

# Share the rest of the north edge among the lanes, lane 0 at the west end, each lane's
# bits in order round its clock and packed at the middle of its share as on txbuf's east
# edge: spread over the whole share, a lane's bits lay up to 36 um apart and their skew
# to the lane clock left 5.0 ps of hold at SS. The page-list file splits the edge in two, and each
# part takes a share of the lanes in proportion to its length.
set lanes_west [um [expr {$core_lx + $inset}]]
set split_low [um [expr {[lindex $regfile_box(u_page_mgr) 0] - $halo - $clearance}]]
set split_high [um [expr {[lindex $regfile_box(u_page_mgr) 2] + $halo + $clearance}]]
set lanes_east [expr {$pause_low - $edge_pin_inset}]
set west_length [expr {$split_low - $lanes_west}]
set east_length [expr {$lanes_east - $split_high}]
set west_lanes [expr {round($lane_count * $west_length / ($west_length + $east_length))}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  if {$lane < $west_lanes} {
    set width [expr {$west_length / $west_lanes}]
    set low [expr {$lanes_west + $lane * $width}]
  } else {
    set width [expr {$east_length / ($lane_count - $west_lanes)}]
    set low [expr {$split_high + ($lane - $west_lanes) * $width}]
  }
  set lane_ports [concat \
    [bus_bits lane${lane}_data 0 31] lane${lane}_clk [bus_bits lane${lane}_data 32 63] \
    [bus_bits lane${lane}_ctrl 0 7]]
  set middle [expr {$low + $width / 2}]
  set_io_pin_constraint -pin_names $lane_ports \
    -region top:[format %.3f [expr {$middle - $lane_region / 2}]]-[format %.3f [expr {$middle + $lane_region / 2}]]
  set_io_pin_constraint -pin_names $lane_ports -group -order
  puts "pins: lane $lane on the north edge from [format %.1f $low] to [format %.1f [expr {$low + $width}]] um"
}
