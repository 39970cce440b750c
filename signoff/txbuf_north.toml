# txbuf_north sign-off: txbuf laid out for the north-edge slot
include = "signoff/txbuf_north.limits.toml"
design = "designs/txbuf_north.json"

# The timing audits of a level take close to the one-hour time-out on this machine (the sdc
# check took 3,607 s in run r42)
patience = 2

# core and config clocks share a phase in every mode
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/txbuf_north/flow/synth/txbuf.v"
def = "build/txbuf_north/flow/final/txbuf.def"
gds = "build/txbuf_north/flow/final/txbuf.gds"

# hand-off views in views/txbuf_north/, which make handoff LEVEL=txbuf_north rebuilds
# in build/txbuf_north/views
[[rebuilt]]
committed = "views/txbuf_north/*.lef"
built = "build/txbuf_north/views/*.lef"

[[rebuilt]]
committed = "views/txbuf_north/*.lib"
built = "build/txbuf_north/views/*.lib"

[[rebuilt]]
committed = "views/txbuf_north/*.sdc"
built = "build/txbuf_north/views/*.sdc"

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "func_1000"
sdc = ["constraints/func_1000.sdc"]

# Ports that the specification's limits leave out: they give both grades' clocks and the host,
# AXI4-Lite and lane budgets. Every input has the same driver and every output the same load.
# Scan ports have half the period of core_clk outside in each mode. In shift the host and
# AXI4-Lite ports keep their functional budgets, and the lanes have no outside delay.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5333]
output_ns = [0.0, 0.5333]

[[timing.port]]
name = "scan_*"
modes = ["func_1000"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["func", "func_1000"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 1.173]
output_ns = [0.0, 1.173]

[[timing.port]]
name = "*"
modes = ["shift"]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 15

# memory macros
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# pause handshake
[[crossing]]
scheme = "synchroniser"
from = ["pause_req"]
reason = "The receive MAC drives the request asynchronously, and a two-flop synchronizer on rx_clk takes it."

[[crossing]]
scheme = "qualified"
from = ["pause_class_en", "pause_quanta"]
reason = "The MAC holds the class enables and quanta stable while pause_req is high, and the timers load them only when the synchronized request rises."

# paused levels into core
[[crossing]]
scheme = "synchroniser"
from = ["u_pause.paused_rx"]
reason = "Each class's paused level is a register on rx_clk that enters its own two-flop synchronizer on core_clk."

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "rx_rst_n", "por_n"]
modes = ["func", "func_1000"]
reason = "Each raw reset is asynchronous and reaches only the three-flop reset synchronizer of its own clock."

[[crossing]]
scheme = "static"
from = ["core_rst_n", "cfg_rst_n", "rx_rst_n", "por_n"]
modes = ["shift"]
reason = "Scan mode routes the raw resets past their synchronizers, and the tester holds them deasserted while it shifts."

# scan inserted after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops are swapped in after the floorplan and the chains are stitched after global placement, so the RTL ties scan_out low."

# AXI4-Lite details that the interface fixes
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "Every register access answers OKAY, as the interface description states, so both responses are tied to 0."

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "Registers are 32 bits wide and address bits 1:0 are ignored, as the interface description states."

# testbench faults
[[fault]]
patch = "tests/cases/bench/spare_tags_49.patch"
fails = "bench:run/test=random,seed=11"

[[fault]]
patch = "tests/cases/bench/paused_short_read.patch"
fails = "bench:run/test=pause,seed=4"

[[fault]]
patch = "tests/cases/bench/floor_cut_short.patch"
fails = "bench:run/test=pause,seed=4"

[[fault]]
patch = "tests/cases/bench/rewind_class.patch"
fails = "bench:run/test=errors,seed=3"

[[fault]]
patch = "tests/cases/bench/egress_stage.patch"
fails = "bench:run/test=all_busy,seed=10"

[[fault]]
patch = "tests/cases/bench/fixed_priority.patch"
fails = "bench:run/test=all_busy,seed=10"

[[fault]]
patch = "tests/cases/bench/start_pointer_idle.patch"
fails = "bench:run/test=directed,seed=1"

[[fault]]
patch = "tests/cases/bench/rx_bypass_low.patch"
fails = "bench:run/test=scan_resets,seed=13"

[[fault]]
patch = "tests/cases/bench/floor_read_keeps_younger.patch"
fails = "bench:run/test=pause,seed=4"

[[fault]]
patch = "tests/cases/bench/status_parked_zero.patch"
fails = "bench:run/test=pause,seed=4"

[[fault]]
patch = "tests/cases/bench/status_parked_swapped.patch"
fails = "bench:run/test=pause,seed=4"

[[fault]]
patch = "tests/cases/bench/quota_room_equal.patch"
fails = "bench:run/test=directed,seed=1"

[[fault]]
patch = "tests/cases/bench/parked_kept_by_reset.patch"
fails = "bench:run/test=resets,seed=5"

# The power window is the workload's measured stretch. It starts at the core edge at which the
# bench takes the first frame of its rate window (200 frames in its egress log, edge 3,303) and
# ends 12,000 core cycles of 1.067 ns later, when the bench stops its feeders (edge 15,303).
# checks/power_window.sh derives both edges from a run of the bench on the RTL, built and seeded
# as the activity run is, so the times are those of the netlist run.
[power]
mode = "func"
from_ns = 3524.835
to_ns = 16328.835

# Power of the design's own cells in the window, at least 20% below release 1.2's base
# there (45.724 mW without the macros, run r21)
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 36.579
