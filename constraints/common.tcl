# Constraints common to both modes

# Set port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 15 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The kit has only a typical view of the memory macros, so their delays carry 10 % instead of 5 %.
set macro_cells [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Derate the macros' setup and hold requirements at SS
# The factors are the kit's SS/TT ratios of setup and hold of its SRAM-threshold flops (make macro_derate).
# Its FF/TT ratios are below 1, so at TT and FF the typical requirements stand. Where both corners are
# loaded, the hold factor is left out, because it would pad every fast-corner hold into the macros.
set macro_check_late 1.44
set macro_check_early 1.31
set slow_corner [llength [get_libs -quiet *_SS_*]]
set fast_corner [llength [get_libs -quiet *_FF_*]]
if {$slow_corner} {
  set_timing_derate -late $macro_check_late -cell_check $macro_cells
  if {!$fast_corner} {
    set_timing_derate -early $macro_check_early -cell_check $macro_cells
  }
}

# Find the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [dict create]
foreach clock {core_clk cfg_clk rx_clk} {
  dict set outside $clock [at_mean_arrival $clock]
}

# Group the host and AXI4-Lite ports
set host_inputs [get_ports {host_rd_ready host_cpl_valid host_cpl_data* host_cpl_tag* host_cpl_last host_cpl_err}]
set host_outputs [get_ports {host_rd_valid host_rd_addr* host_rd_len* host_rd_tag* host_cpl_ready}]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]

# Map the scan chains to their clocks
# Chains are numbered in this order of clocks, as the stitching numbers them.
set scan_chains {core_clk 13 cfg_clk 2 rx_clk 1}
set scan_clocks [dict create]
set chain 0
dict for {clock count} $scan_chains {
  for {set index 0} {$index < $count} {incr index} {
    dict set scan_clocks $chain $clock
    incr chain
  }
}

# Bound the pause request
# The request is asynchronous and enters a two-flop synchronizer on rx_clk. Bound its delay to one rx_clk period.
set_max_delay 1280 -ignore_clock_latency -from [get_ports pause_req]
# An asynchronous edge has no hold relation to rx_clk, so its hold check is removed.
set_false_path -hold -from [get_ports pause_req]

# Bound the pause classes and quanta
# These are held stable while pause_req is high and are captured at least two rx_clk cycles after it,
# once the synchronized request rises. One rx_clk period bounds their skew to the request.
set_max_delay 1280 -ignore_clock_latency -from [get_ports {pause_class_en* pause_quanta*}]
# Being held while they are captured, they have no hold relation to rx_clk.
set_false_path -hold -from [get_ports {pause_class_en* pause_quanta*}]

# Bound the pause acknowledge
# The receive MAC synchronizes the acknowledge, so only the delay from its rx_clk flop to the pin is bounded.
set_max_delay 1280 -ignore_clock_latency -to [get_ports pause_ack]

# Bound the paused levels into core
# Each paused level crosses from its rx_clk flop into a two-flop synchronizer on core_clk.
# The bound of one core_clk period keeps the wire from eating the synchronizer's settling time.
set_max_delay $rx_core_bound -ignore_clock_latency -from [get_clocks rx_clk] -to [get_pins u_pause.*stage1*/D]
# The two clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks rx_clk] -to [get_pins u_pause.*stage1*/D]
