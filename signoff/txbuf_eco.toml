# txbuf sign-off, release 1.2 ECO
include = ["signoff/txbuf.limits.toml", "signoff/txbuf_common.toml"]
design = "build/eco/source/design.json"

# make eco_source writes the patched copy, make eco_synth its netlist
[files]
synth = "build/eco/synth/txbuf.v"
def = "build/eco/final/txbuf.def"
gds = "build/eco/final/txbuf.gds"

# testbench faults on the patched copy
[[fault]]
patch = "tests/cases/eco/status_parked_zero.patch"
fails = "bench:run/test=pause,seed=4"

[[fault]]
patch = "tests/cases/eco/status_parked_swapped.patch"
fails = "bench:run/test=pause,seed=4"
