#!/usr/bin/env python3
"""Failing setup endpoints by unit and class"""

import argparse
import collections
import re
import sys

# Cell pins that drive a net; every other pin of a cell reads one
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(SDF|DFF|ICG)")
# Scan and clock pins carry no functional path between registers
SKIPPED_PINS = {"SI", "SE", "CLK"}
MACRO = re.compile(r"^fake")


def fail(message):
    print(f"path_classes: FAIL, {message}")
    sys.exit(1)


def read_netlist(path):
    """Instances with their cell and pin connections, from a flat netlist"""
    text = open(path).read()
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        instances[name.lstrip("\\").strip()] = (cell, {p: n.strip().lstrip("\\") for p, n in pin.findall(body) if n.strip()})
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def register_graph(instances):
    """Registers and macros, each with the registers and macros that its outputs reach in one cycle"""
    readers = collections.defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin_name, net in pins.items():
            if pin_name in OUTPUT_PINS or (MACRO.match(cell) and pin_name.startswith(("rd_out", "dout"))):
                drivers[net] = name
            elif pin_name not in SKIPPED_PINS:
                readers[net].append(name)
    cut = {name for name, (cell, _) in instances.items() if REGISTER.match(cell) or MACRO.match(cell)}
    graph = {}
    for start in cut:
        reached = set()
        seen = set()
        nets = [net for pin_name, net in instances[start][1].items() if drivers.get(net) == start]
        while nets:
            net = nets.pop()
            for reader in readers.get(net, ()):
                if reader in cut:
                    reached.add(reader)
                elif reader not in seen:
                    seen.add(reader)
                    nets.extend(n for p, n in instances[reader][1].items() if p in OUTPUT_PINS)
        graph[start] = reached
    return graph


def ring_length(graph, start, end, limit):
    """Registers on the shortest ring through a path from start to end, or None beyond the limit"""
    if start == end:
        return 1
    frontier = {end}
    seen = {end}
    for depth in range(1, limit):
        following = set()
        for node in frontier:
            for child in graph.get(node, ()):
                if child == start:
                    return depth + 1
                if child not in seen:
                    seen.add(child)
                    following.add(child)
        frontier = following
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="a sign-off timing folder's sta.tsv")
    parser.add_argument("netlist", help="the final netlist")
    parser.add_argument("--below", type=float, default=0.0, help="slack bound in ns")
    parser.add_argument("--list", action="store_true", help="print every endpoint")
    parser.add_argument("--ring", type=int, default=4, help="most registers on a ring that counts as a loop")
    args = parser.parse_args()

    # Read the setup endpoints and the clock of every register
    endpoints = {}
    sinks = {}
    with open(args.timing) as timing:
        for line in timing:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) >= 3:
                sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
            if fields[:3] == ["slack", "max", "setup"]:
                if len(fields) < 7:
                    fail(f"unparsed line: {line.strip()}")
                try:
                    slack = float(fields[4])
                except ValueError:
                    fail(f"unparsed slack: {line.strip()}")
                end = fields[5].rsplit("/", 1)[0]
                if slack < args.below and (end not in endpoints or slack < endpoints[end][0]):
                    endpoints[end] = (slack, fields[6].rsplit("/", 1)[0])
    if not sinks:
        fail(f"no register clocks in {args.timing}")
    print(f"path_classes: {len(endpoints)} register endpoints below {args.below * 1000:.1f} ps")

    graph = register_graph(read_netlist(args.netlist))

    # Sort each endpoint into a class
    table = collections.Counter()
    units = set()
    rows = []
    for end, (slack, start) in sorted(endpoints.items(), key=lambda item: item[1][0]):
        unit = end.split(".")[0]
        units.add(unit)
        if start not in graph or end not in graph:
            fail(f"{start} or {end} is not a register of the netlist")
        ring = ring_length(graph, start, end, args.ring)
        if sinks.get(start) == "cfg_clk":
            kind = "configuration"
        elif ring:
            kind = "loop"
        else:
            kind = "open chain"
        table[(unit, kind)] += 1
        rows.append((slack, kind, start, end, ring))
    if args.list:
        for slack, kind, start, end, ring in rows:
            print(f"{slack * 1000:8.1f} ps  {kind:13}  {start} -> {end}" + (f"  (ring of {ring})" if ring else ""))

    # Print the table by unit and class
    kinds = ["loop", "configuration", "open chain"]
    print(f"{'unit':16}" + "".join(f"{kind:>15}" for kind in kinds) + f"{'worst ps':>10}")
    for unit in sorted(units):
        worst = min(slack for slack, _, _, end, _ in rows if end.split(".")[0] == unit)
        print(f"{unit:16}" + "".join(f"{table[(unit, kind)]:>15}" for kind in kinds) + f"{worst * 1000:>10.1f}")
    print(f"{'all':16}" + "".join(f"{sum(table[(u, kind)] for u in units):>15}" for kind in kinds))


if __name__ == "__main__":
    main()
