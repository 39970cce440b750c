# txbuf scan shift mode

# Create the tester clocks
# The tester drives every clock port at 100 MHz from one timebase, so the three clocks are synchronous here.
set shift_period 10000
foreach clock {core_clk cfg_clk rx_clk} {
  create_clock -name $clock -period $shift_period [get_ports $clock]
}

# Derive the forwarded lane clocks
foreach lane {0 1 2 3 4 5 6 7} {
  create_generated_clock -name lane${lane}_clk -source [get_ports core_clk] -divide_by 1 -invert [get_ports lane${lane}_clk]
}

# Set clock uncertainty
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan controls
# Scan mode and scan enable are high throughout the shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the resets
# The tester holds every reset deasserted while it shifts, and scan mode routes the raw resets past their synchronizers.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n rx_rst_n por_n}]

# Keep the functional bound on the paused levels
# The levels do not move while the tester shifts, and the bound of the 937.5 MHz mode keeps them timed.
set rx_core_bound 1066.667

source [file join [file dirname [info script]] common.tcl]

# Budget the scan ports
# The tester's half of the shift period lies outside the block.
set scan_budget [expr {$shift_period / 2}]
dict for {chain clock} $scan_clocks {
  set_input_delay {*}[dict get $outside $clock] -max $scan_budget [get_ports scan_in\[$chain\]]
  set_input_delay {*}[dict get $outside $clock] -min 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}[dict get $outside $clock] -max $scan_budget [get_ports scan_out\[$chain\]]
  set_output_delay {*}[dict get $outside $clock] -min 0 [get_ports scan_out\[$chain\]]
}

# Constrain the functional ports
# Shift captures only the chains, and the neighbours ignore these ports under test. The host and AXI4-Lite
# ports keep their functional budgets, and the lanes get no outside delay, only to leave no path unconstrained.
set_input_delay {*}[dict get $outside core_clk] -max 480 $host_inputs
set_input_delay {*}[dict get $outside core_clk] -min 0 $host_inputs
set_output_delay {*}[dict get $outside core_clk] -max 480 $host_outputs
set_output_delay {*}[dict get $outside core_clk] -min 0 $host_outputs
set_input_delay {*}[dict get $outside cfg_clk] -max 1173 $axi_inputs
set_input_delay {*}[dict get $outside cfg_clk] -min 0 $axi_inputs
set_output_delay {*}[dict get $outside cfg_clk] -max 1173 $axi_outputs
set_output_delay {*}[dict get $outside cfg_clk] -min 0 $axi_outputs
foreach lane {0 1 2 3 4 5 6 7} {
  set_output_delay -clock lane${lane}_clk 0 [get_ports "lane${lane}_data* lane${lane}_ctrl*"]
}
