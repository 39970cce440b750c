# Layout constraints

# Drive placement, the trees and repair by the 1,000 MHz grade, the tighter of the two
source [file join [file dirname [info script]] .. constraints func_1000.sdc]

# Free the scan enable
# Functional mode holds scan_en low, which leaves the path from each flop to the next
# one's scan input untimed. Layout frees it, so that hold repair covers the shift paths
# as well, with the functional clocks standing in for the slower shift clocks.
unset_case_analysis [get_ports scan_en]

# Bound the scan enable
# Its paths end on registers of all three clocks, and rx_clk has no common period
# with core_clk, so the enable gets a delay bound instead of an input delay. One core
# period keeps its buffer tree short. Sign-off holds the enable constant in both modes.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]
