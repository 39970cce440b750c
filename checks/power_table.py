#!/usr/bin/env python3
# Power by kind and by unit

import argparse
import collections
import json
import os
import re
import sys

UNITS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_aligner", "u_desc_fetch", "u_frame_fetch",
         "u_page_mgr", "u_sched", "u_egress", "u_regs", "u_stats", "u_pause"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "clock_internal_w"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}

# Instance names as synthesis and the layout steps give them, first match wins
KINDS = [
    ("macro", None, r"^(fakeram|fakeregfile)"),
    ("spare", r"^spare_\d+_\d+$", None),
    ("physical", r"^(FILLER_|TAP_|PHY_EDGE_ROW_)", None),
    ("clock", None, r"^ICG"),
    ("clock", r"^(clkbuf_|\w+_clk_leaf_buffer$|\w+_macro_clk_leaf_buffer$|lane\d_clk_delay\d+$|(core|cfg)_clk_balance\d+$)", None),
    ("clock", r"^u_egress\.u_lane\[\d\]\.u_clk\.u_cell$", None),
    ("hold", r"^hold\d+$", None),
    ("repair", r"^(rebuffer|load_slew|remap)\d+$", None),
    ("port", r"^(input\d+|output\d+|\w+_port\d*)$", None),
    ("scan_tap", r"^lane\d_scan_tap\d+$", None),
    ("register", r"^u_\w+(\[\d+\])?\..*\$_\w+$", r"^(SDF|DFF)"),
    ("logic", r"^_\d+_$", None),
    ("logic", r"^u_\w+(\[\d+\])?\.", None),
]

KIND_ROWS = [
    ("macro", "Macros"),
    ("register_clock", "Register clock pins (estimated)"),
    ("register_data", "Register data"),
    ("clock", "Clock tree buffers and clock gates"),
    ("repair", "Repair buffers and remapped gates"),
    ("hold", "Hold buffers"),
    ("port", "Port buffers"),
    ("scan_tap", "Lane scan tap buffers"),
    ("spare", "Spare cells"),
    ("logic", "Synthesized logic"),
    ("physical", "Fill, tap and decap cells"),
]


def fail(message):
    print(f"power_table: FAIL, {message}")
    sys.exit(1)


def read_table(path, header):
    if not os.path.isfile(path):
        fail(f"no {path}")
    rows = []
    with open(path) as table:
        first = table.readline().rstrip("\n").split("\t")
        if first != header:
            fail(f"{path} line 1 is not the header {' '.join(header)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} unparsed: {line.strip()[:100]}")
            rows.append((fields[0], fields[1], values))
    if not rows:
        fail(f"{path} has no instance")
    return rows


def classify(name, cell):
    for kind, name_pattern, cell_pattern in KINDS:
        if name_pattern and not re.search(name_pattern, name):
            continue
        if cell_pattern and not re.search(cell_pattern, cell):
            continue
        return kind
    fail(f"instance {name} ({cell}) is of no known kind")


def unit_of(name):
    match = re.match(r"^(u_\w+?)(\[\d+\])?\.", name)
    return match.group(1) if match else None


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    text = open(path).read()
    pins = {}
    statement = re.compile(r"^ (\S+) (\\\S+|\S+)\s+\((.*?)\);$", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(((?:[^()]|\{[^}]*\})*)\)")
    for match in statement.finditer(text):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "module"):
            continue
        name = name.lstrip("\\")
        nets = []
        for pin, value in connection.findall(connections):
            for net in re.split(r"[{},\s]+", value):
                if net and not re.match(r"^\d+'[bh]", net):
                    nets.append((pin, net.lstrip("\\")))
        pins[name] = nets
    if not pins:
        fail(f"no instance found in {path}")
    return pins


def attribute(instances, kinds, netlist):
    """Give each cell without a unit name the unit that its nearest named loads, else drivers, belong to."""
    units = {}
    for name in instances:
        if kinds[name] in ("clock", "spare", "physical"):
            continue
        unit = unit_of(name)
        if unit:
            units[name] = unit
    movable = {name for name in instances if name not in units and kinds[name] not in ("clock", "spare", "physical")}
    drivers = {}
    loads = collections.defaultdict(list)
    for name, nets in netlist.items():
        for pin, net in nets:
            if pin in OUTPUT_PINS:
                drivers[net] = name
            elif pin not in CLOCK_PINS:
                loads[net].append(name)

    # walk back from named cells, then forward from them
    for direction in ("back", "forward"):
        frontier = [name for name in units]
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for pin, net in netlist.get(name, []):
                    if direction == "back" and pin not in OUTPUT_PINS and pin not in CLOCK_PINS:
                        neighbours = [drivers.get(net)]
                    elif direction == "forward" and pin in OUTPUT_PINS:
                        neighbours = loads.get(net, [])
                    else:
                        continue
                    for neighbour in neighbours:
                        if neighbour in movable:
                            votes[neighbour][units[name]] += 1
            frontier = []
            for name, counter in votes.items():
                best = max(sorted(counter), key=lambda unit: counter[unit])
                units[name] = best
                movable.discard(name)
                frontier.append(name)
    return units, movable


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    out = [line, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), line]
    for row in rows:
        out.append("  ".join(str(row[i]).rjust(widths[i]) if i else str(row[i]).ljust(widths[i])
                             for i in range(len(header))).rstrip())
    out.append(line)
    return "\n".join(out)


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by kind and by unit")
    parser.add_argument("run", help="the sign-off run folder that holds power/ and layout/")
    parser.add_argument("--clock-pins", required=True, help="table of checks/register_clock_power.tcl")
    parser.add_argument("--grade-ns", type=float, default=1.0, help="core period of the faster grade, for its estimate")
    arguments = parser.parse_args()

    # read the run's figures and instances
    report_path = os.path.join(arguments.run, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no {report_path}")
    figures = json.load(open(report_path)).get("figures", {})
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if key not in figures:
            fail(f"{report_path} has no {key}")
    instances = read_table(os.path.join(arguments.run, "power", "instances.tsv"), HEADER)
    print(f"power_table: {len(instances)} instances, power_mw {figures['power_mw']:.3f}, "
          f"macro_power_mw {figures['macro_power_mw']:.3f}", file=sys.stderr)

    # classify every instance
    kinds = {name: classify(name, cell) for name, cell, _ in instances}
    power = {name: values for name, _, values in instances}

    # split each register at its clock pin
    # The second session reads registers behind a clock gate somewhat lower than the run
    # does, so their clock pin share is scaled to the run's figure, and the script fails only
    # where the sessions differ by more than 2% over all registers.
    clock_rows = read_table(arguments.clock_pins, CLOCK_HEADER)
    clock_internal = {}
    session_sum = 0.0
    run_sum = 0.0
    differing = 0
    for name, _, values in clock_rows:
        if name not in power:
            fail(f"{arguments.clock_pins} names {name}, which the run does not have")
        session_sum += values[0]
        run_sum += power[name][0]
        if abs(values[0] - power[name][0]) > 1e-3 * abs(power[name][0]) + 1e-12:
            differing += 1
        scale = power[name][0] / values[0] if values[0] > 0 else 1.0
        clock_internal[name] = min(values[3] * scale, power[name][0])
    if abs(session_sum - run_sum) > 0.02 * run_sum:
        fail(f"register internal power {session_sum * 1e3:.3f} mW in {arguments.clock_pins}, "
             f"{run_sum * 1e3:.3f} mW in the run")
    print(f"power_table: {differing} registers read differently in the two sessions, "
          f"{session_sum * 1e3:.3f} against {run_sum * 1e3:.3f} mW in all", file=sys.stderr)
    registers = [name for name in power if kinds[name] == "register"]
    missing = [name for name in registers if name not in clock_internal]
    if missing:
        fail(f"{len(missing)} registers without a clock pin figure, such as {missing[0]}")

    # sum by kind
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, _, (internal, switching, leakage, total) in instances:
        kind = kinds[name]
        if kind == "register":
            clock = clock_internal[name]
            row = sums["register_clock"]
            row[0] += 1
            row[1] += clock
            row[4] += clock
            kind = "register_data"
            internal -= clock
            total -= clock
        row = sums[kind]
        if kind != "register_data":
            row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += total

    # The macros' figure adds the configured power per macro to the Liberty power.
    own = sum(row[4] for kind, row in sums.items() if kind != "macro")
    stated_own = (figures["power_mw"] - figures["macro_power_mw"]) * 1e-3
    if abs(own - stated_own) > 1e-3 * stated_own:
        fail(f"the instances add up to {own * 1e3:.3f} mW of cells, the run states {stated_own * 1e3:.3f} mW")
    macro_added = figures["macro_power_mw"] * 1e-3 - sums["macro"][4]

    rows = []
    for kind, title in KIND_ROWS:
        count, internal, switching, leakage, total = sums.get(kind, [0, 0.0, 0.0, 0.0, 0.0])
        if kind == "macro":
            rows.append([title, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                         milliwatts(total + macro_added), ""])
            continue
        cells = "" if kind == "register_data" else count
        rows.append([title, cells, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                     milliwatts(total), f"{100.0 * total / own:.1f}"])
    rows.append(["Own cells", sum(sums[k][0] for k in sums if k not in ("macro", "register_data", "physical")),
                 milliwatts(sum(sums[k][1] for k in sums if k != "macro")),
                 milliwatts(sum(sums[k][2] for k in sums if k != "macro")),
                 milliwatts(sum(sums[k][3] for k in sums if k != "macro")), milliwatts(own), "100.0"])
    print(rst_table(["Kind", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "% of own"], rows))
    print()
    print(f"The macro row adds {macro_added * 1e3:.3f} mW of configured macro power to the macros' Liberty power.")
    print()

    # leakage by threshold voltage
    flavours = collections.defaultdict(lambda: [0, 0.0])
    for name, cell, (_, _, leakage, _) in instances:
        if kinds[name] in ("macro", "physical"):
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if not match:
            fail(f"{name} has cell {cell}, of no known threshold")
        flavours[match.group(1)][0] += 1
        flavours[match.group(1)][1] += leakage
    cells = sum(count for count, _ in flavours.values())
    leakage_all = sum(leakage for _, leakage in flavours.values())
    rows = [[title, flavours[key][0], f"{100.0 * flavours[key][0] / cells:.1f}", f"{flavours[key][1] * 1e3:.4f}",
             f"{100.0 * flavours[key][1] / leakage_all:.1f}"] for key, title in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))]
    rows.append(["All", cells, "100.0", f"{leakage_all * 1e3:.4f}", "100.0"])
    print(rst_table(["Threshold", "Cells", "% of cells", "Leakage mW", "% of leakage"], rows))
    print()

    # the same activity at the faster grade's clock, against the core period of the activity run
    period = None
    activity_log = os.path.join(arguments.run, "activity", "run.log")
    if os.path.isfile(activity_log):
        for line in open(activity_log):
            match = re.match(r"SIGNOFF clock core_clk ([\d.]+) \d+$", line.strip())
            if match:
                period = float(match.group(1))
    if period is None:
        fail(f"no core_clk period in {activity_log}")
    ratio = period / arguments.grade_ns
    own_dynamic = own - sum(row[3] for kind, row in sums.items() if kind != "macro")
    own_leakage = own - own_dynamic
    macro_total = figures["macro_power_mw"] * 1e-3
    macro_leakage = sums["macro"][3]
    rows = [["Own cells", milliwatts(own), milliwatts(own_dynamic * ratio + own_leakage)],
            ["Macros", milliwatts(macro_total), milliwatts((macro_total - macro_leakage) * ratio + macro_leakage)],
            ["All", milliwatts(own + macro_total),
             milliwatts((own_dynamic + macro_total - macro_leakage) * ratio + own_leakage + macro_leakage)]]
    print(rst_table(["Figure", f"At {period:.4f} ns, mW", f"At {arguments.grade_ns:.4f} ns, mW (estimate)"],
                    rows))
    print()
    print(f"The estimate scales all but leakage by {ratio:.4f}, the configured macro power included.")
    print()

    # attribute cells to units over the netlist
    netlist = read_netlist(os.path.join(arguments.run, "layout", "final.v"))
    unknown = [name for name in power if kinds[name] != "physical" and name not in netlist]
    if unknown:
        fail(f"{len(unknown)} instances are not in the netlist, such as {unknown[0]}")
    units, unattributed = attribute(power, kinds, netlist)
    by_unit = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0, 0.0, 0.0])
    for name, (internal, switching, leakage, total) in power.items():
        kind = kinds[name]
        if kind == "physical":
            continue
        unit = unit_of(name) or units.get(name)
        if kind in ("clock", "spare") and not unit:
            unit = "clock tree" if kind == "clock" else "spare cells"
        elif not unit:
            unit = "unattributed"
        elif unit not in UNITS:
            unit = "reset synchronizers"
        row = by_unit[unit]
        if kind == "macro":
            row[2] += 1
            row[3] += total
        else:
            row[0] += 1
            row[1] += kind == "register"
            row[4] += total
        if kind == "register":
            row[6] += clock_internal[name]
            if re.search(r"\$_S?DFFC?E_\w+$", name):
                row[5] += 1
                row[7] += clock_internal[name]
    rows = []
    for unit in UNITS + ["reset synchronizers", "clock tree", "spare cells", "unattributed"]:
        cells, flops, macros, macro_w, cell_w, enabled, clock_w, enabled_clock_w = by_unit.get(
            unit, [0, 0, 0, 0.0, 0.0, 0, 0.0, 0.0])
        rows.append([unit, cells, flops, enabled, macros, milliwatts(macro_w), milliwatts(cell_w),
                     f"{100.0 * cell_w / own:.1f}", milliwatts(clock_w), milliwatts(enabled_clock_w)])
    totals = [sum(row[i] for row in by_unit.values()) for i in range(8)]
    rows.append(["Total", totals[0], totals[1], totals[5], totals[2], milliwatts(totals[3]), milliwatts(totals[4]),
                 "100.0", milliwatts(totals[6]), milliwatts(totals[7])])
    print(rst_table(["Unit", "Cells", "Registers", "With enable", "Macros", "Macros mW", "Cells mW", "% of own",
                     "Clock pins mW", "With enable mW"], rows))
    print()
    print(f"Macro power is the Liberty part alone. {len(unattributed)} cells reach no named cell. The last two")
    print("columns are the estimated clock pin power of all registers and of those with a load enable.")
    print(f"power_table: {len(power) - len(unattributed)} instances attributed", file=sys.stderr)


if __name__ == "__main__":
    main()
