# Descriptor read number proof

[options]
mode prove
depth 4

# The address path holds a 58-bit sum, on which yices can pass a false property, so the
# solver is z3.
[engines]
smtbmc z3

# The module comes elaborated, with its clock gates read as load enables.
[script]
read_rtlil desc_fetch.il
prep -top txb_desc_fetch

[files]
@DESIGN@
