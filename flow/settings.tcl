# Layout settings

# Floorplan: two macro rows with the logic band between them
set floorplan_plan two_rows
set site_name asap7sc7p5t
set core_margin 2.16
set target_utilization 0.52
set core_aspect 1.6
# Keep release 1.3's core, so that the chip's floorplan does not change with the
# 1,000 MHz grade. The utilization and aspect above sized it.
set core_outline {183.006 294.840}
set bank_channel 10.0
set bank_gap 7.0
set macro_halo 2.0
set narrow_gap 14.0
set macro_pin_layer M4
set regfile_edge_offset 17.0
# The east file stands clear of the north row's corner, where the router could not
# reach its pins, and 15 um from the edge. Pins nearer the edge were not reached either.
set regfile_east_offset 15.0
# gap from the east file's pin column to the M5 track west of it
set regfile_pin_track_gap 0.018
set regfile_pin_keepout 5.0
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
set lane_top_offset 38.0
set edge_pin_inset 2.0
# Keep release 1.3's pins, which flow/freeze_pins.sh wrote from its floorplan stage
set frozen_pins pins_release_1_3.tcl

# Routing
set min_routing_layer M2
set max_routing_layer M7
set noc_layer M7
set noc_track_period 3

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.032 pitch_tracks 84}
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
set m9_strap {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
set regfile_m5_strap {width 0.12 spacing 0.072 pitch 1.536 offset 0.6}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set scan_flop_pattern {^DFFHQNx(\d)_ASAP7_75t_(\w+)$}
set scan_flop_twin {SDFHx%s_ASAP7_75t_%s}
set scan_chain_count 16
set scan_chains {core_clk 13 cfg_clk 2 rx_clk 1}

# Spare cells: groups on a staggered grid over the logic, each group in two rows,
# flops first. Rows of groups are one pitch apart and every other row is offset by
# half a pitch, so that no cell is more than about 16 um from a group.
set spare_pitch 25.0
set spare_edge_margin 6.0
set spare_min_neighbours 40
set spare_search 8.0
set spare_rows {
  {SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
  {NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R
   AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R
   OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R}
}
set spare_domains {core_clk cfg_clk}

# Placement
set place_density 0.60
set port_buffer_cell BUFx4_ASAP7_75t_R

# Farthest a port buffer may stand from its pin (um), centre to centre along x and y
set port_buffer_reach 5.0

# Constraints: the warnings expected behind the tree and with two corners
set sdc_tree_warning {STA-1062\] generated clock cfg_clk has a pin with no way from its master core_clk}
set sdc_corner_warning {STA-1122\] asap7sc7p5t_SIMPLE_\w+_FF_nldm_\d+/X(N)?OR2x[12]_ASAP7_75t_\w+ A to Y: the linked cell has no such group}

# Clock trees
set clock_wire_layer M5
set macro_clock_pin_names {clk rclk wclk}
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_max_skew 40
set cts_cluster_size 24
set cts_cluster_diameter 40

# Clock gates: registers that one gate drives itself, the span they may cover (um),
# and the gate's size for that load
set cts_gate_sinks 16
set cts_gate_span 15
set cts_gate_cell ICGx4_ASAP7_75t_R

# Macro leaves and the config tree
set macro_leaf_buffer BUFx12f_ASAP7_75t_L
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_tolerance 10
set clock_balance_steps 8

# Lane clocks
set lane_leaf_buffer BUFx16f_ASAP7_75t_L
set lane_register_cell SDFHx4_ASAP7_75t_SL
set lane_output_inverter INVx6_ASAP7_75t_SL
set lane_inverter_inset 3.0
set lane_register_inset 8.0
set lane_trim_vts {R L SL}
# Setup ends trimmed by threshold swaps after the lane trim, under this slack at SS (ps),
# in at most this many passes; empty leaves them
set setup_trim_margin {}
set setup_trim_passes 3
set lane_trim_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set lane_delay_buffer BUFx2_ASAP7_75t_R
set lane_scan_buffer BUFx2_ASAP7_75t_R
set lane_delay_step 25
set lane_delay_limit 6

# Timing repair: hold margins after the tree at the slow corner, and on the
# global routes at both corners
set setup_margin 0
set hold_margin 20
set routed_hold_margin 10
set eco_hold_margin 5
set hold_buffer_percent 20

# Rounds of routed repair: later rounds repair slew and load on the routes of the one before,
# with the margin kept in hand for them
set eco_rounds 1
set eco_late_margin 30

# Power recovery after routing: share of the paths with slack, and the setup slack kept
set recover_power_percent 100
set recover_setup_margin 20
set eco_recover_power 1
# Units to recover power in one at a time on the global routes, ahead of detailed routing
set route_recover_units {}

# Slew and load kept in hand by repair on the routes, in percent of each library limit.
# Hold buffers that drive a row of register-file inputs come next to the slew limit
# without it.
set slew_margin 12
set cap_margin 12

# Global routing: capacity kept back on each layer for the detailed router
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set min_clock_layer M4
set route_retry_rounds 3

# Fill: each threshold's own fillers and decaps, since rows mix thresholds
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
set physical_cells [concat $filler_cells [list $tap_cell]]

# The level's own settings, which take the place of those above
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "txbuf"} {
  source [file join [file dirname [info script]] levels $::env(LEVEL).tcl]
}
