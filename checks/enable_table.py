#!/usr/bin/env python3
# Load enable activity table

import collections
import json
import re
import sys


def fail(message):
    print(f"load_enables: FAIL, {message}")
    sys.exit(1)


def rst_table(header, rows, numbers):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    out = [line, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), line]
    for row in rows:
        out.append("  ".join(str(row[i]).rjust(widths[i]) if i in numbers else str(row[i]).ljust(widths[i])
                             for i in range(len(header))).rstrip())
    out.append(line)
    return "\n".join(out)


def main():
    if len(sys.argv) != 4:
        fail("usage: enable_table.py GROUPS.json CLOCKS.json RUN.log")
    groups = json.load(open(sys.argv[1]))
    clocks = json.load(open(sys.argv[2]))

    # read the monitor's counts
    edges = {}
    active = {}
    for line in open(sys.argv[3], errors="replace"):
        if not line.startswith("LOAD_"):
            continue
        match = re.match(r"^LOAD_(CLOCK|ENABLE) (\d+) (\d+)$", line.strip())
        if not match:
            fail(f"unparsed line: {line.strip()}")
        table = edges if match.group(1) == "CLOCK" else active
        index = int(match.group(2))
        if index in table:
            fail(f"{line.strip()} repeats an index")
        table[index] = int(match.group(3))
    if len(edges) != len(clocks) or len(active) != len(groups):
        fail(f"{len(edges)} clock and {len(active)} enable counts for {len(clocks)} clocks and {len(groups)} enables")
    cycles = {root: edges[clocks[root]["index"]] for root in ("core_clk", "cfg_clk", "rx_clk") if root in clocks}
    if cycles.get("core_clk", 0) == 0:
        fail("no core edge in the window")
    print(f"load_enables: window of {cycles['core_clk']} core cycles, "
          + ", ".join(f"{count} {name} edges" for name, count in cycles.items() if name != "core_clk"))

    # Group by unit and register, with array indices folded. A register on a gated clock counts
    # against the cycles of its root clock, since the gate is part of its enable.
    families = collections.OrderedDict()
    for group in groups:
        root = clocks[group["clock"]]["root"]
        share = active[group["index"]] / cycles[root]
        unit = "+".join(group["units"])
        names = sorted({re.sub(r"\[\d+\]", "[*]", name) for name in group["registers"]})
        names = [re.sub(r"^u_\w+?(\[\d+\])?\.", "", name) for name in names]
        if len(names) > 5:
            names = names[:4] + [f"and {len(names) - 4} more"]
        key = (unit, ", ".join(names))
        family = families.setdefault(key, {"enables": [], "bits": 0, "weighted": 0.0, "shares": [], "clocks": set()})
        if group["enable_net"] is None:
            family["enables"].append("clock gate")
        else:
            family["enables"].append(group["enable"] if group["polarity"] else "~" + group["enable"])
        family["bits"] += group["width"]
        family["weighted"] += share * group["width"]
        family["shares"].append(share)
        family["clocks"].add(group["clock"])

    rows = []
    units = collections.defaultdict(lambda: [0, 0.0, 0])
    for (unit, names), family in sorted(families.items(), key=lambda item: (item[0][0], -item[1]["bits"])):
        enables = family["enables"]
        enable = enables[0] if len(enables) == 1 else f"{len(enables)} nets"
        if len(enables) > 1 and set(enables) == {"clock gate"}:
            enable = f"{len(enables)} clock gates"
        if not enable.lstrip("~"):
            enable = "logic"
        enable = re.sub(r"^(~?)u_\w+?(\[\d+\])?\.", r"\1", enable)
        clock = ", ".join(sorted(family["clocks"]))
        if len(family["clocks"]) > 2:
            clock = f"{len(family['clocks'])} class gated clocks"
        shares = family["shares"]
        spread = f"{100 * min(shares):.2f} to {100 * max(shares):.2f}" if len(shares) > 1 else ""
        rows.append([unit, names, enable, family["bits"], f"{100 * family['weighted'] / family['bits']:.2f}", spread, clock])
        units[unit][0] += family["bits"]
        units[unit][1] += family["weighted"]
        units[unit][2] += len(enables)
    print(rst_table(["Unit", "Registers", "Enable", "Bits", "Active %", "Range %", "Clock"], rows, {3, 4, 5}))
    print()
    summary = [[unit, values[2], values[0], f"{100 * values[1] / values[0]:.2f}"] for unit, values in sorted(units.items())]
    total_bits = sum(values[0] for values in units.values())
    summary.append(["Total", sum(values[2] for values in units.values()), total_bits,
                    f"{100 * sum(values[1] for values in units.values()) / total_bits:.2f}"])
    print(rst_table(["Unit", "Enables", "Bits", "Active %"], summary, {1, 2, 3}))
    print(f"load_enables: {len(groups)} enables of {total_bits} bits in {len(families)} registers")


if __name__ == "__main__":
    main()
