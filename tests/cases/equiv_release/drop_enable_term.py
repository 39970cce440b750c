#!/usr/bin/env python3
"""Clock gate enable with one term missing"""
import re
import sys

GATE_CELL = "ICGx1_ASAP7_75t_R"
# Inferred gates are named clockgate$_N; the RTL's own gates carry their instance path
INFERRED = re.compile(r"^\\?clockgate\$_(\d+)$")
# Two-input AND and OR cells, so that the kept input is one term of the enable
TERM_CELLS = re.compile(r"^(AND2|OR2)x\d+_ASAP7_75t_[RLS]+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    netlist, faulty, expected = sys.argv[1:4]
    with open(netlist) as file:
        text = file.read()
    print(f"drop_enable_term: read {netlist}, {len(text)} bytes")

    # Map every output net of a two-input AND or OR to its cell
    drivers = {}
    gates = []
    clocked = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if ("DFF" in cell or cell.startswith("SDF")) and "CLK" in pins:
            clocked.setdefault(pins["CLK"], []).append(name.lstrip("\\"))
        if TERM_CELLS.match(cell) and "Y" in pins:
            drivers[pins["Y"]] = (cell, name, pins)
        elif cell == GATE_CELL and INFERRED.match(name):
            gates.append((int(INFERRED.match(name).group(1)), name, match, pins))
    print(f"drop_enable_term: {len(gates)} inferred clock gates, {len(drivers)} nets driven by AND2 or OR2")
    if not gates:
        print("drop_enable_term: FAIL, no inferred clock gate in the netlist")
        return 1

    # Take the first inferred gate, in number order, whose enable is an AND or OR of two terms
    for number, name, match, pins in sorted(gates):
        enable = pins.get("ENA")
        if enable in drivers:
            break
    else:
        print("drop_enable_term: FAIL, no inferred gate has an AND2 or OR2 on its enable")
        return 1
    cell, driver, driver_pins = drivers[enable]
    kept = driver_pins["A"]
    dropped = driver_pins["B"]

    # Drive the gate's enable from the first term alone
    body = match.group(0)
    changed = re.sub(r"\.ENA\s*\(\s*" + re.escape(enable) + r"\s*\)", f".ENA({kept})", body)
    if changed == body:
        print(f"drop_enable_term: FAIL, could not rewire the enable of {name}")
        return 1
    text = text[:match.start()] + changed + text[match.end():]
    with open(faulty, "w") as file:
        file.write(text)
    print(f"drop_enable_term: {name} enable {enable} = {cell} {driver} (A {kept}, B {dropped}); now A alone")
    print(f"drop_enable_term: wrote {faulty}")

    # List the registers behind the gate, the only ones whose loads change
    registers = sorted(clocked.get(pins.get("GCLK"), []))
    if not registers:
        print(f"drop_enable_term: FAIL, no register behind {name}")
        return 1
    with open(expected, "w") as file:
        file.write(f"# Registers behind {name}, written by drop_enable_term.py\n")
        for register in registers:
            file.write(re.escape(register) + "\n")
    print(f"drop_enable_term: {len(registers)} registers behind {name}, listed in {expected}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
