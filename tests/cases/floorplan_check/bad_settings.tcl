# Settings that break the floorplan targets

source flow/settings.tcl

# Route signals on M8 and leave every fourth NoC track free
set max_routing_layer M8
set noc_track_period 4

# Mirror the north row the wrong way
set bank_orient {
  north {lo MX hi R180}
  south {lo MY hi R0}
}

# Give the config domain one chain fewer than the design has
set scan_chains {core_clk 14 cfg_clk 1 rx_clk 1}
