# Functional constraints of both speed grades

# Create the core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Derive the config clock
# The chip's clock generator divides core_clk by two, and both rise together at the pins.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]

# Create the receive clock
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]

# Derive the forwarded lane clocks
foreach lane {0 1 2 3 4 5 6 7} {
  create_generated_clock -name lane${lane}_clk -source [get_ports core_clk] -divide_by 1 -invert [get_ports lane${lane}_clk]
}

# Set clock uncertainty
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Allow for the core duty cycle
# A lane clock rises on the falling edge of core_clk, so a duty-cycle error of core_clk at its pin
# moves the lane clock against its data. The 0.5 % allowed is added to both lane checks.
set duty_error [expr {0.005 * $core_period}]
set_clock_uncertainty -setup [expr {32 + $duty_error}] [get_clocks lane*_clk]
set_clock_uncertainty -hold [expr {8 + $duty_error}] [get_clocks lane*_clk]
# The receiver needs its high and low time at the pin, and the duty-cycle error comes on top.
set_min_pulse_width [expr {$lane_pulse + $duty_error}] [get_clocks lane*_clk]

# Hold the scan controls
# Scan mode and scan enable are low in functional operation.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

# Bound the raw resets
# Each raw reset is asynchronous and enters a three-flop reset synchronizer on its own clock.
# One period of that clock bounds it, so that its release reaches the first stage within the cycle that samples it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n por_n}]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_max_delay $rx_period -ignore_clock_latency -from [get_ports rx_rst_n]
# A raw reset edge has no hold relation to the clock that samples it.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n rx_rst_n por_n}]

# Budget the host interface
set_input_delay {*}[dict get $outside core_clk] -max 480 $host_inputs
set_input_delay {*}[dict get $outside core_clk] -min 0 $host_inputs
set_output_delay {*}[dict get $outside core_clk] -max 480 $host_outputs
set_output_delay {*}[dict get $outside core_clk] -min 0 $host_outputs

# Budget the AXI4-Lite registers
set_input_delay {*}[dict get $outside cfg_clk] -max 1173 $axi_inputs
set_input_delay {*}[dict get $outside cfg_clk] -min 0 $axi_inputs
set_output_delay {*}[dict get $outside cfg_clk] -max 1173 $axi_outputs
set_output_delay {*}[dict get $outside cfg_clk] -min 0 $axi_outputs

# Time the lanes at their pins
foreach lane {0 1 2 3 4 5 6 7} {
  set lane_ports [get_ports "lane${lane}_data* lane${lane}_ctrl*"]
  set_output_delay -clock lane${lane}_clk -max $lane_valid $lane_ports
  set_output_delay -clock lane${lane}_clk -min -$lane_valid $lane_ports
}

# Budget the scan ports
# Scan enable is low, so the chain ends carry nothing, and half a core period outside is enough to keep them timed.
dict for {chain clock} $scan_clocks {
  set_input_delay {*}[dict get $outside $clock] -max $scan_budget [get_ports scan_in\[$chain\]]
  set_input_delay {*}[dict get $outside $clock] -min 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}[dict get $outside $clock] -max $scan_budget [get_ports scan_out\[$chain\]]
  set_output_delay {*}[dict get $outside $clock] -min 0 [get_ports scan_out\[$chain\]]
}
