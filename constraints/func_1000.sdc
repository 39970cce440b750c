# txbuf functional mode at 1,000 MHz

# Set the figures that follow the core period
set core_period 1000
set cfg_period 2000
set rx_period 1280
set rx_core_bound 1000
set scan_budget 500

# Set the lane receiver's figures
# These are the faster product's receiver figures. Its lane skew budget is the same
# +-50 ps, which leaves 450 ps either side of the edge, and it needs 90% of the half
# period high and low, as 480 ps is at 937.5 MHz.
set lane_valid 450
set lane_pulse 450

source [file join [file dirname [info script]] functional.tcl]
