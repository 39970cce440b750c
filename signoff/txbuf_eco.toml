# txbuf sign-off, release 1.2 ECO
include = ["signoff/txbuf.limits.toml", "signoff/txbuf_common.toml"]
design = "build/eco/source/design.json"

# make eco_source writes the patched copy, make eco_synth its netlist
[files]
synth = "build/eco/synth/txbuf.v"
def = "build/eco/patched.def"
gds = "build/eco/patched.gds"

# The ECO keeps the base's cells, places, pins, outline, ports and clock trees, and
# every mask from V4 up, V0 too. Its new wires lie on M2 and M3, and V3 and M4 change
# only where an old next-state net, laid again as a whole, loses a via.
[frozen]
start = "build/flow/final/txbuf.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# A metal-only change: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# timing models of the ECO layout, which make eco_views rebuilds in build/eco/views;
# the LEF and the constraints are the base's
[[rebuilt]]
committed = "views/eco/*.lib"
built = "build/eco/views/*.lib"

# testbench faults on the patched copy
[[fault]]
patch = "tests/cases/eco/status_parked_zero.patch"
fails = "bench:run/test=pause,seed=4"

[[fault]]
patch = "tests/cases/eco/status_parked_swapped.patch"
fails = "bench:run/test=pause,seed=4"
