# Clock gates read as load enables

import sys

from pyosys import libyosys as ys


def fail(message):
    print(f"formal: FAIL, {message}")
    sys.exit(1)


def port(cell, name):
    return cell.getPort(ys.IdString(f"\\{name}"))


if len(sys.argv) < 3:
    fail("usage: yosys -y gate_enables.py -- OUT.il SOURCES...")
output = sys.argv[1]
sources = " ".join(sys.argv[2:])

# elaborate the module with its checker bound, the slot memory and the gates as black boxes
design = ys.Design()
ys.run_pass(f"read_slang --top txb_desc_fetch --blackboxed-module fakeregfile_128x64 --blackboxed-module txb_icg {sources}",
            design)
ys.run_pass("hierarchy -top txb_desc_fetch", design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)
ys.run_pass("opt_clean", design)
module = design.top_module()

# merge connected bits, so that a bit has one name
parent = {}


def root(bit):
    while parent.get(bit, bit) != bit:
        bit = parent[bit]
    return bit


for left, right in module.connections():
    for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
        a, b = root(a), root(b)
        if a != b:
            parent[a] = b

clock_wire = module.wire(ys.IdString("\\clk"))
if clock_wire is None:
    fail("the module has no port clk")
clock = root(ys.SigSpec(clock_wire).as_bit())

# Replace each gate by an OR of its enables. The gate's latch holds the enable from the low
# phase of clk, so a register behind it loads at a rising edge exactly when the enable or test
# enable was high just before that edge, where a register on clk samples its data.
gates = {}
for cell in list(module.cells_.values()):
    if cell.type.str() != "\\txb_icg":
        continue
    if root(port(cell, "clk").as_bit()) != clock:
        fail(f"gate {cell.name.str()} is not on clk")
    load = module.addWire(ys.IdString(f"{cell.name.str()}.load"), 1)
    module.addOr(ys.IdString(f"{cell.name.str()}.load_or"), port(cell, "enable"), port(cell, "test_enable"),
                 ys.SigSpec(load))
    gates[root(port(cell, "gated_clk").as_bit())] = (cell.name.str(), ys.SigSpec(load))
    module.remove(cell)

# move every register behind a gate onto clk, with the gate's enable on a hold multiplexer
moved = {name: 0 for name, _ in gates.values()}
for cell in list(module.cells_.values()):
    if cell.type.str().startswith("$mem"):
        fail(f"memory {cell.name.str()} in the module")
    if not cell.is_builtin_ff():
        continue
    if "latch" in cell.type.str() or cell.type.str() == "$sr":
        fail(f"latch {cell.name.str()} in the module")
    if not cell.hasPort(ys.IdString("\\CLK")) or not cell.getParam(ys.IdString("\\CLK_POLARITY")).as_bool():
        fail(f"register {cell.name.str()} ({cell.type.str()}) has no rising clock")
    bit = root(port(cell, "CLK").as_bit())
    if bit == clock:
        continue
    if bit not in gates or cell.type.str() != "$dff":
        fail(f"register {cell.name.str()} ({cell.type.str()}) is clocked by {ys.log_signal(port(cell, 'CLK'))}")
    name, load = gates[bit]
    width = cell.getParam(ys.IdString("\\WIDTH")).as_int()
    data = module.addWire(ys.IdString(f"{cell.name.str()}.loaded"), width)
    module.addMux(ys.IdString(f"{cell.name.str()}.hold"), port(cell, "Q"), port(cell, "D"), load,
                  ys.SigSpec(data))
    cell.setPort(ys.IdString("\\D"), ys.SigSpec(data))
    cell.setPort(ys.IdString("\\CLK"), ys.SigSpec(clock_wire))
    moved[name] += width

# fail where a gated clock reaches anything but a register clock, since it is now undriven
for cell in module.cells_.values():
    for port_name, signal in cell.connections().items():
        if any(root(bit) in gates for bit in signal.to_sigbit_vector()):
            fail(f"gated clock reaches {cell.name.str()} port {port_name.str()}")
for wire in module.wires_.values():
    if wire.port_output and any(root(bit) in gates for bit in ys.SigSpec(wire).to_sigbit_vector()):
        fail(f"gated clock reaches output {wire.name.str()}")

# report each gate's registers
for name in sorted(moved):
    if moved[name] == 0:
        fail(f"gate {name} drives no register")
    print(f"formal: gate {name.lstrip(chr(92))} read as the load enable of {moved[name]} register bits")
print(f"formal: {len(gates)} gates, every register on clk")

# leave the slot memory's read data free
ys.run_pass("cutpoint -blackbox", design)
ys.run_pass("opt_clean", design)
ys.run_pass("check -assert", design)
ys.run_pass(f"write_rtlil {output}", design)
