#!/usr/bin/env python3
# Clock tree table

import collections
import re
import sys

if len(sys.argv) < 2:
    sys.exit("usage: tree_table.py LAYOUT.def [instances.tsv]")

# Read the cells and the nets of the layout
text = open(sys.argv[1]).read()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
masters = dict(re.findall(r"\n\s*- (\S+) (\S+)", components))
nets_text = text[text.index("\nNETS "):text.index("\nEND NETS")]

# Follow each clock net: drivers are buffers, inverters and gates of the tree
def is_tree_cell(name):
    master = masters.get(name, "")
    return master.startswith(("BUF", "INV", "ICG")) and ("clk" in name or "clockgate" in name or master.startswith("ICG"))

fanout = {}
input_net = {}
net_driver = {}
for block in nets_text.split("\n    - ")[1:]:
    pins = re.findall(r"\( (\S+) (\S+) \)", block.split("\n      +")[0].split(" + ")[0])
    name = block.split()[0]
    for inst, pin in pins:
        if pin in ("A", "CLK"):
            input_net[inst] = name
        elif pin in ("Y", "GCLK"):
            net_driver[name] = inst
    drivers = [inst for inst, pin in pins if pin in ("Y", "GCLK") and is_tree_cell(inst)]
    if len(drivers) != 1:
        continue
    loads = [inst for inst, pin in pins if pin not in ("Y", "GCLK") and inst != "PIN"]
    fanout[drivers[0]] = loads

if not fanout:
    sys.exit("tree_table: FAIL, no clock tree cell found")

# Count cells by kind and size, and the registers on each leaf
kinds = collections.Counter()
for inst in fanout:
    kinds[masters[inst].split("_ASAP7")[0]] += 1
leaves = [len(loads) for inst, loads in fanout.items()
          if not any(is_tree_cell(load) for load in loads)]

# Add the power of the tree cells from a power report
power = collections.Counter()
if len(sys.argv) > 2:
    for line in open(sys.argv[2]):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        if len(fields) != 6:
            sys.exit(f"tree_table: FAIL, unparsed line: {line.strip()}")
        if fields[0] in fanout:
            power[masters[fields[0]].split("_ASAP7")[0]] += float(fields[5]) * 1e3

print(f"tree cells {len(fanout)}, leaves {len(leaves)}, registers and gates on leaves {sum(leaves)}, "
      f"mean leaf fanout {sum(leaves) / max(1, len(leaves)):.1f}, largest {max(leaves, default=0)}")
# Follow each gate's clock back to a port and count the gates that lie behind another
nested = 0
for inst in fanout:
    if not masters[inst].startswith("ICG"):
        continue
    net = input_net.get(inst)
    while net in net_driver:
        driver = net_driver[net]
        if masters.get(driver, "").startswith("ICG"):
            nested += 1
            break
        net = input_net.get(driver)
gates = sum(1 for inst in fanout if masters[inst].startswith("ICG"))
print(f"clock gates {gates}, behind another gate {nested}")
if nested:
    print("tree_table: FAIL, a clock gate lies behind another gate")
# Leave the power column empty, not zero, without a power report
has_power = len(sys.argv) > 2
if not has_power:
    print("power: no power report given, so the tree cells' power is not shown")
print(f"{'cell':12s} {'count':>6s} {'mW':>8s}")
for kind, count in sorted(kinds.items()):
    print(f"{kind:12s} {count:6d} {power[kind]:8.3f}" if has_power else f"{kind:12s} {count:6d} {'-':>8s}")
print(f"{'all':12s} {len(fanout):6d} {sum(power.values()):8.3f}" if has_power else f"{'all':12s} {len(fanout):6d} {'-':>8s}")
if nested:
    sys.exit(1)
print(f"tree_table: PASS, {gates} clock gates, none behind another")
