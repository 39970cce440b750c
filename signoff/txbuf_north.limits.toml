# txbuf_north: the specification's limits, for the north-edge slot
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# Clocks, functional mode
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.1334

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.28

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.032]

# Clocks, scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# Clocks, 1,000 MHz grade
[[timing.clock]]
name = "cfg_clk"
modes = ["func_1000"]
period_ns = 2.0

[[timing.clock]]
name = "rx_clk"
modes = ["func_1000"]
period_ns = 1.28

[[timing.clock]]
name = "*"
modes = ["func_1000"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.032]

# Host interface
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 15

# AXI4-Lite, on cfg_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.173]
output_ns = [0.0, 1.173]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 15

# Egress lanes, against each forwarded lane clock
[[timing.port]]
name = "lane*_data*"
modes = ["func"]
output_ns = [-0.483, 0.483]
against = "pin"
load_ff = 15

[[timing.port]]
name = "lane*_ctrl*"
modes = ["func"]
output_ns = [-0.483, 0.483]
against = "pin"
load_ff = 15

# Ports, 1,000 MHz grade: host and AXI4-Lite keep their budgets; the faster
# product's lane receiver takes each bit valid 450 ps either side of its lane clock
[[timing.port]]
name = "host_*"
modes = ["func_1000"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "axi_*"
modes = ["func_1000"]
input_ns = [0.0, 1.173]
output_ns = [0.0, 1.173]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "lane*_data*"
modes = ["func_1000"]
output_ns = [-0.45, 0.45]
against = "pin"
load_ff = 15

[[timing.port]]
name = "lane*_ctrl*"
modes = ["func_1000"]
output_ns = [-0.45, 0.45]
against = "pin"
load_ff = 15

[[goal]]
figure = "bench_line_rate_pct"
min = 100.0

# Outline: one row of four banks sets the width, and 52% starting utilization of
# the scan netlist's cell area sets the height, about 348 x 162 um of die (about
# 56,400 um2, 2.1:1 wider than tall). The bound is txbuf's.
[[goal]]
figure = "die_area_um2"
max = 59500.0
