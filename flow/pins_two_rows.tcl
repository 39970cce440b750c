# Pin regions of the two-row floorplan: host west, lanes east

set band_low [um [expr {$band_bottom + $halo}]]
set band_high [um [expr {$band_top - $halo}]]
set band_middle [expr {($band_low + $band_high) / 2.0}]

# Put the clocks at the middle of the west edge
set clock_low [expr {$band_middle - $clock_pin_window}]
set clock_high [expr {$band_middle + $clock_pin_window}]
set_io_pin_constraint -pin_names {core_clk cfg_clk} -region left:$clock_low-$clock_high

# Put the host bridge and the resets on the rest of the west edge
set west_ports [ports_like {host_* core_rst_n cfg_rst_n por_n}]
set_io_pin_constraint -pin_names $west_ports -region left:$band_low-$band_high

# Give each lane its stretch of the east edge, lane 0 at the top, with its clock among
# its data. The lanes start below the east register file, so that their registers can
# sit at the edge beside their pins.
set lanes_top [expr {$band_high - $lane_top_offset}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set lane_ports [concat \
    [bus_bits lane${lane}_data 0 31] lane${lane}_clk [bus_bits lane${lane}_data 32 63] \
    [bus_bits lane${lane}_ctrl 0 7]]
  set top [expr {$lanes_top - $lane * $lane_region}]
  set_io_pin_constraint -pin_names $lane_ports -region right:[expr {$top - $lane_region}]-$top
  set_io_pin_constraint -pin_names $lane_ports -group -order
}

# Put the pause handshake and the receive clock below the lanes
set pause_ports [ports_like {pause_* rx_clk rx_rst_n}]
set_io_pin_constraint -pin_names $pause_ports \
  -region right:$band_low-[expr {$lanes_top - $lane_count * $lane_region}]

# Put the register bus on the north edge and scan on the south edge, over the east strip.
# Over the blocked gap between banks their port buffers landed in the band, 84 um from
# the pins, and the timing models lumped up to 22 fF of wire at each pin.
set strip_low [expr {[um [expr {$core_lx + $row_width}]] + $edge_pin_inset}]
set strip_high [expr {[um $core_ux] - $edge_pin_inset}]
set_io_pin_constraint -pin_names [ports_like {axi_*}] -region top:$strip_low-$strip_high
set_io_pin_constraint -pin_names [ports_like {scan_*}] -region bottom:$strip_low-$strip_high
