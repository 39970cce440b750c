# Layout settings

# Floorplan
set site_name asap7sc7p5t
set core_margin 2.16
set target_utilization 0.52
set bank_channel 10.0
set bank_gap 7.0
set macro_halo 2.0
set narrow_gap 14.0
set macro_pin_layer M4
set regfile_edge_offset 17.0
set mouth_side 10.0
set mouth_depth 8.0

# Bank macros: row, position in the row, and orientation of each half
set bank_places {
  0 {north 0}
  1 {north 1}
  2 {south 0}
  3 {south 1}
}
set bank_orient {
  north {lo R180 hi MX}
  south {lo MY hi R0}
}

# Register files: owner, band edge, band side and orientation
set regfile_places {
  u_desc_fetch {west top MY}
  u_frame_fetch {west bottom MY}
  u_page_mgr {east top R0}
}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_pin_window 2.0
set lane_count 8
set lane_region 8.5
set north_pin_span 20.0
set south_pin_span 20.0

# Routing
set min_routing_layer M2
set max_routing_layer M7
set noc_layer M7
set noc_track_period 3

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.032 pitch_tracks 168}
set m8_strap {width 1.6 spacing 1.6 pitch 21.6 offset 2.0}
set m9_strap {width 1.6 spacing 1.6 pitch 21.6 offset 2.0}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set scan_flop_pattern {^DFFHQNx(\d)_ASAP7_75t_(\w+)$}
set scan_flop_twin {SDFHx%s_ASAP7_75t_%s}
set scan_chain_count 16
set scan_chains {core_clk 13 cfg_clk 2 rx_clk 1}

# Placement
set place_density 0.60
