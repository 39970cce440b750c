# txbuf_north: settings of the north-edge slot

# Floorplan: one row of four banks between a south and a north band, with a spine of
# cells between banks 1 and 2; the row sets the width and the utilization the height
set floorplan_plan one_row
unset core_outline
set spine_width 18.9
set spine_after_bank 1
set south_band_share 0.5
set row_orient {lo R180 hi MX}

# Register files: owner, band, side of the spine, and orientation (pins toward the spine)
set regfile_places {
  u_desc_fetch {south west MY}
  u_frame_fetch {south east R0}
  u_page_mgr {north west MY}
}
set regfile_spine_offset 8.0

# Pins: lanes on the north edge, lane 0 at the west end, the pause handshake and the
# receive clock at its east end; host and clocks on the south edge; AXI4-Lite at the
# north end of the west edge and scan at the north end of the east edge
unset frozen_pins
set edge_pin_inset 2.0
set pause_pin_stretch 16.0
set side_pin_stretch 20.0
set regfile_pin_clearance 3.0
