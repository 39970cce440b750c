# txbuf_north: settings of the north-edge slot

# Floorplan: one row of four banks between a south and a north band, with a spine of
# cells between banks 1 and 2; the row sets the width and the utilization the height
set floorplan_plan one_row
unset core_outline
set spine_width 18.9
set spine_after_bank 1
set south_band_share 0.5
set row_orient {lo R180 hi MX}

# Register files: owner, band, place, orientation with the pins toward the open band, and
# offset from the spine or the core's edge (um). The descriptor and tag files stand in
# the south band either side of the spine, pins toward it. A file is as deep as its band
# and walls off its M2 and M4 tracks, and beside the spine in the north band the page-list
# file crowded M6 over it with the band's traffic along the row, so that the router
# stalled there; it stands at the west end of its band, beside a strip for the AXI4-Lite
# port buffers.
set regfile_places {
  u_desc_fetch {south spine_west MY 54.0}
  u_frame_fetch {south spine_east R0 8.0}
  u_page_mgr {north west_edge MY 16.2}
}

# Pins: lanes on the north edge, lane 0 at the west end, the pause handshake and the
# receive clock at its east end; host and clocks on the south edge; AXI4-Lite at the
# north end of the west edge and scan at the north end of the east edge
unset frozen_pins
set edge_pin_inset 2.0
set pause_pin_stretch 16.0
set side_pin_stretch 20.0
set regfile_pin_clearance 3.0

# Clock trees: the farthest registers lie about 330 um from the clock pins, against
# about 230 um in txbuf, and with low-threshold buffers the first tree's insertion
# reached 406 ps at SS. Super-low-threshold buffers are faster for the same load. The
# gates stay RVT: in SLVT they drew 0.5 mW more in the power window.
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_root_buffer BUFx24_ASAP7_75t_SL
set macro_leaf_buffer BUFx12f_ASAP7_75t_SL
set clock_balance_buffer BUFx4_ASAP7_75t_SL
set lane_leaf_buffer BUFx16f_ASAP7_75t_SL

# Routed repair: a buffer that the first round added in the south band was routed 120 um
# round the descriptor file, 30% over the slew limit, where a margin of 12% had been kept.
# Keep more in hand for such routes, on the global routes and after detailed routing, and
# repair what is left on the extracted routes in later rounds.
set slew_margin 30
set cap_margin 30
set eco_rounds 6

# Setup trim: the routed repair left one pacing end of the scheduler 1.6 ps short at
# 1,000 MHz and SS in sign-off's timing (run r38); threshold swaps on the extraction of
# the checks take the ends under 5 ps past it without new routes.
set setup_trim_margin 5.0
