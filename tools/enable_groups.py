#!/usr/bin/env python3
# Load enable groups from the word-level dump

import collections
import json
import os
import re
import sys


def fail(message):
    print(f"load_enables: FAIL, {message}")
    sys.exit(1)


def read_words(path):
    nodes = {}
    names = collections.defaultdict(list)
    ports = {}
    outputs = {}
    registers = []
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            words = line.split()
            if not words or words[0] in ("wir", "top", "module", "order", "end") or line.startswith("#"):
                continue
            if words[0].startswith("%"):
                nodes[words[0]] = words[1:]
            elif words[0] == "name":
                names[words[3]].append((words[1], words[2]))
            elif words[0] == "port":
                if words[3] == "in":
                    ports[words[6]] = words[1]
            elif words[0] == "reg":
                if len(words) < 12:
                    fail(f"{path}:{number}: unparsed register line")
                registers.append({"name": words[1], "offset": int(words[2].lstrip("sd")), "width": int(words[3]),
                                  "edge": words[4], "clock": words[6], "enable": words[8]})
            elif words[0] == "inst":
                pins = {}
                fields = line.split("{ }", 1)
                if len(fields) != 2:
                    fail(f"{path}:{number}: unparsed instance line")
                tokens = fields[1].split()
                count = int(tokens[0])
                for index in range(count):
                    pin, direction, _, driver, load = tokens[1 + 5 * index:6 + 5 * index]
                    pins[pin] = driver if direction == "in" else load
                    if direction == "out":
                        outputs[load] = (words[1], words[2], pins)
            else:
                fail(f"{path}:{number}: unknown line kind {words[0]}")
    return nodes, names, ports, outputs, registers


def best_name(node, names):
    # Prefer the name nearest the top, as a reader would look for it
    candidates = names.get(node)
    if not candidates:
        return None
    name, offset = min(candidates, key=lambda item: (item[0].count("."), len(item[0]), item[0]))
    return name if offset.startswith("s") else f"{name}[{int(offset[1:])}]"


def clock_root(node, ports, outputs, seen=()):
    # Follow clock gates back to a clock port
    if node in ports:
        return ports[node]
    if node in seen or node not in outputs or "CLK" not in outputs[node][2]:
        return None
    return clock_root(outputs[node][2]["CLK"], ports, outputs, seen + (node,))


def check_design(path, registers):
    # Confirm the node numbering against the Verilog dump: every register with an enable
    # must be loaded there under the same clock and enable nets
    text = open(path).read()
    lowest = {name.lstrip("\\"): int(low) if low else 0
              for low, name in re.findall(r" reg (?:\[\d+:(\d+)\] )?(\\\S+|\w+) ;", text)}
    blocks = {}
    pattern = re.compile(r"always @\(posedge (\S+)\)\s*begin (.*?) end", re.S)
    for match in pattern.finditer(text):
        clock, body = match.group(1), match.group(2)
        target = re.findall(r"(\\\S+|\w+)\s*(\[[0-9:]+\])?\s*<=", body)
        if not target:
            continue
        name, select = target[-1]
        name = name.lstrip("\\")
        low = int(select.strip("[]").split(":")[-1]) if select else lowest.get(name, 0)
        blocks[(name, low)] = (clock, body)
    for register in registers:
        key = (register["name"], register["offset"])
        if key not in blocks:
            fail(f"register {register['name']} at bit {register['offset']} not found in {path}")
        clock, body = blocks[key]
        if clock != net(register["clock"]):
            fail(f"register {register['name']} is clocked by {clock} in {path}, {net(register['clock'])} in the dump")
        if f"if ({net(register['enable'])})" not in body:
            fail(f"register {register['name']} has no enable {net(register['enable'])} in {path}")


def net(node):
    return "_n" + node.lstrip("%")


def main():
    if len(sys.argv) != 2:
        fail("usage: enable_groups.py FOLDER")
    folder = sys.argv[1]
    for name in ("words.wir", "design.v"):
        if not os.path.isfile(os.path.join(folder, name)):
            fail(f"{os.path.join(folder, name)} not found")
    nodes, names, ports, outputs, registers = read_words(os.path.join(folder, "words.wir"))
    print(f"load_enables: {len(registers)} registers, {sum(r['width'] for r in registers)} bits in the dump")
    enabled = [register for register in registers if register["enable"] != "-"]
    if not enabled:
        fail("no register with a load enable found")
    falling = [register["name"] for register in registers if register["edge"] != "pos"]
    if falling:
        fail(f"registers on a falling edge: {', '.join(falling[:4])}")
    check_design(os.path.join(folder, "design.v"), enabled)

    # A register behind a clock gate of the RTL and without an enable of its own loads at
    # every edge of the gated clock, so it is listed too, with the gate as its enable.
    gated = [register for register in registers if register["enable"] == "-" and register["clock"] not in ports]

    # Group by clock and enable. An enable that inverts a named signal is shown as that
    # signal, active low.
    groups = collections.OrderedDict()
    for register in enabled + gated:
        enable = register["enable"]
        polarity = 1
        operation = nodes.get(enable, [])
        if not best_name(enable, names) and operation[:1] == ["not"] and best_name(operation[-1], names):
            enable = operation[-1]
            polarity = 0
        key = (register["clock"], enable, polarity)
        if key not in groups:
            clock_name = ports.get(register["clock"]) or best_name(register["clock"], names)
            root = clock_root(register["clock"], ports, outputs)
            if not clock_name or not root:
                fail(f"clock {net(register['clock'])} of {register['name']} has no name or reaches no clock port")
            groups[key] = {"clock": clock_name, "clock_net": net(register["clock"]), "root": root,
                           "enable": best_name(enable, names) or "",
                           "enable_net": None if enable == "-" else net(enable),
                           "polarity": polarity, "width": 0, "registers": []}
        group = groups[key]
        group["width"] += register["width"]
        if register["name"] not in group["registers"]:
            group["registers"].append(register["name"])
    with open(os.path.join(folder, "groups.json"), "w") as out:
        json.dump(list(groups.values()), out, indent=1)
    clocks = {group["clock"] for group in groups.values()}
    print(f"load_enables: {len(groups)} enable groups, {sum(g['width'] for g in groups.values())} bits, "
          f"{len(clocks)} clocks, {sum(r['width'] for r in gated)} bits behind a clock gate alone")


if __name__ == "__main__":
    main()
