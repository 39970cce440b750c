"""Compare the registers' input cones of two synthesized netlists.

For every register of either netlist, the cone is the set of registers, macros and
input ports that its data input reads through logic. A register whose cone differs,
or that only one netlist has, is listed. Each register that the patch maps must be
among them; synthesis can also restructure a cone whose RTL did not change, and the
equivalence check of the ECO layout proves those.
"""
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}
LEAF = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;")


def register_name(name):
    """Name a register by its RTL signal, without the escape and synthesis suffix"""
    return name.lstrip("\\").split("$")[0]


def read_netlist(path):
    """Return the driver of each net and the cells by name"""
    cells = {}
    drivers = {}
    inputs = set()
    text = open(path).read()
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["input"]:
            for name in re.findall(r"\\?[\w$.\[\]]+", line[len("input"):]):
                if not re.match(r"^\[\d+:\d+\]$", name):
                    inputs.add(name)
    body = re.sub(r"//.*", "", text)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = ASSIGN.match(statement + ";")
        if match:
            drivers[match.group(1)] = ("assign", match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "endmodule"):
            continue
        cell, name = match.group(1), match.group(2)
        pins = dict(CONNECTION.findall(statement))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (cell.startswith("fake") and pin.endswith("_out")):
                drivers[net] = ("cell", name)
    return cells, drivers, inputs


def cones(path):
    cells, drivers, inputs = read_netlist(path)
    memo = {}

    def leaves(net, depth=0):
        if net in memo:
            return memo[net]
        result = set()
        driver = drivers.get(net)
        if driver is None:
            result.add(net if net in inputs or not net.startswith("_") else "undriven " + net)
        elif driver[0] == "assign":
            source = driver[1]
            result |= leaves(source, depth + 1) if not re.match(r"^\d+'", source) else {source}
        else:
            cell, pins = cells[driver[1]]
            if LEAF.match(cell):
                result.add(register_name(driver[1]))
            elif re.match(r"^TIE", cell):
                result.add(cell)
            else:
                for pin, source in pins.items():
                    if pin not in OUTPUT_PINS and not (cell.startswith("fake") and pin.endswith("_out")):
                        result |= leaves(source, depth + 1)
        memo[net] = frozenset(result)
        return memo[net]

    sys.setrecursionlimit(100000)
    result = {}
    for name, (cell, pins) in cells.items():
        if LEAF.match(cell) and not cell.startswith(("fake", "ICG")) and "D" in pins:
            result[register_name(name)] = leaves(pins["D"])
    return result


def main():
    base_path, changed_path, expected_path, report_path = sys.argv[1:5]
    print("cones: reading %s" % base_path)
    base = cones(base_path)
    print("cones: reading %s" % changed_path)
    changed = cones(changed_path)
    expected = {line.split("#")[0].strip() for line in open(expected_path)} - {""}
    differing = set()
    with open(report_path, "w") as report:
        for name in sorted(set(base) | set(changed)):
            if name not in base or name not in changed:
                differing.add(name)
                report.write("%s only in the %s netlist\n" % (name, "changed" if name in changed else "base"))
                continue
            if base[name] != changed[name]:
                differing.add(name)
                added = sorted(changed[name] - base[name])
                removed = sorted(base[name] - changed[name])
                report.write("%s reads %s more, %s fewer\n" % (name, " ".join(added) or "nothing", " ".join(removed) or "nothing"))
    print("cones: %d registers in the base, %d in the changed netlist, %d with another cone" % (len(base), len(changed), len(differing)))
    for line in open(report_path):
        print("cones: " + line.rstrip())
    missed = expected - differing
    if missed:
        print("cones: FAIL, %d registers that the patch maps keep their cone (%s)"
              % (len(missed), ", ".join(sorted(missed)[:8])))
        sys.exit(1)
    others = sorted(differing - expected)
    if others:
        print("cones: %d more registers differ in structure only, since their RTL is unchanged; "
              "the equivalence check of the ECO layout proves them: %s" % (len(others), ", ".join(others)))
    print("cones: PASS, each of the %d registers that the patch maps has another cone" % len(expected))


main()
