# Descriptor read number proof

[options]
mode prove
depth 3

# The address path holds a 58-bit sum, on which yices can pass a false property, so the
# solver is z3.
[engines]
smtbmc z3

[script]
read_slang --top txb_desc_fetch txb_pkg.sv txb_desc_fetch.sv txb_rf_2p_128x64.sv fakeregfile_128x64.v desc_fetch_props.sv
# keep the slot memory out
blackbox fakeregfile_128x64
prep -top txb_desc_fetch

[files]
@RTL@/txb_pkg.sv
@RTL@/txb_desc_fetch.sv
@RTL@/txb_rf_2p_128x64.sv
@MACROS@/fakeregfile_128x64.v
@FORMAL@/desc_fetch_props.sv
