# txbuf functional mode at 937.5 MHz

# Set the figures that follow the core period
set core_period 1066.667
set cfg_period 2133.333
set rx_period 1280
set rx_core_bound 1066.667
set scan_budget 533.3335

# Set the lane receiver's figures
# Lane bits are valid this long either side of the lane clock's rising edge, and the
# lane clock is high and low at least this long, at the receiver's pins.
set lane_valid 483
set lane_pulse 480

source [file join [file dirname [info script]] functional.tcl]
