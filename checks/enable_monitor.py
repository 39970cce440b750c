#!/usr/bin/env python3
# Load enable monitor for the workload run

import json
import os
import re
import sys


def fail(message):
    print(f"load_enables: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: enable_monitor.py GROUPS.json WORK")
    groups = json.load(open(sys.argv[1]))
    work = sys.argv[2]
    if not groups:
        fail(f"{sys.argv[1]} lists no enable")
    for group in groups:
        for field in ("clock", "clock_net", "root", "enable", "enable_net", "polarity", "width", "registers"):
            if field not in group:
                fail(f"an enable group has no {field}")
        if group["root"] not in ("core_clk", "cfg_clk", "rx_clk"):
            fail(f"clock {group['clock']} comes from {group['root']}, not a clock of the design")
        if group["enable_net"] is None and group["clock"] == group["root"]:
            fail(f"registers {', '.join(group['registers'][:4])} have neither an enable nor a clock gate")

    # number the clocks and enables, widest first
    table = sorted(groups, key=lambda g: (-g["width"], g["clock"], g["enable"], g["enable_net"] or ""))
    clocks = {}
    for index, group in enumerate(table):
        group["index"] = index
        if group["clock"] not in clocks:
            clocks[group["clock"]] = {"index": len(clocks), "net": group["clock_net"], "root": group["root"]}
        group["clock_index"] = clocks[group["clock"]]["index"]
        group["units"] = sorted({re.match(r"^(u_\w+?)(\[\d+\])?\.", name).group(1) if re.match(r"^u_\w+?\.", name)
                                 else "top" for name in group["registers"]})

    # count the root clocks too, which the shares are of
    for root in sorted({group["root"] for group in table}):
        if root not in clocks:
            clocks[root] = {"index": len(clocks), "net": root, "root": root}

    # Write the monitor. Each enable is sampled at the falling edge of its root clock, where the
    # bench's inputs have long settled, and counted at the next rising edge of its own clock, gated
    # or not, inside the window. A rising edge at from_ns is outside and one at to_ns inside, as the
    # power check counts toggles. A register whose only enable is its clock gate counts every
    # edge of its gated clock.
    # cfg_clk rises with core_clk, so its enables are sampled at the core's falling edges too.
    sampling = {"core_clk": "core_clk", "cfg_clk": "core_clk", "rx_clk": "rx_clk"}
    lines = ["// Load enable monitor", "", "module load_enable_monitor;",
             f"  int unsigned edges [{len(clocks)}];", f"  int unsigned active [{len(table)}];",
             f"  bit sampled [{len(table)}];", "  real from_ns;", "  real to_ns;", "",
             "  // read the window", "  initial begin",
             "    if (!$value$plusargs(\"window_from_ns=%f\", from_ns) || !$value$plusargs(\"window_to_ns=%f\", to_ns)) begin",
             "      $display(\"load_enables: FAIL, no window given\");", "      $finish;", "    end", "  end", ""]
    for root in sorted({sampling[group["root"]] for group in table}):
        lines.append(f"  // sample the enables of {root}")
        lines.append(f"  always @(negedge txbuf_tb.dut.{root}) begin")
        for group in table:
            if sampling[group["root"]] == root and group["enable_net"] is not None:
                lines.append(f"    sampled[{group['index']}] <= txbuf_tb.dut.{group['enable_net']} == 1'b{group['polarity']};")
        lines += ["  end", ""]
    for name, clock in clocks.items():
        lines.append(f"  // count the loads on {name}")
        lines.append(f"  always @(posedge txbuf_tb.dut.{clock['net']}) begin")
        lines.append("    if ($realtime > from_ns && $realtime <= to_ns) begin")
        lines.append(f"      edges[{clock['index']}]++;")
        for group in table:
            if group["clock"] == name and group["enable_net"] is None:
                lines.append(f"      active[{group['index']}]++;")
            elif group["clock"] == name:
                lines.append(f"      active[{group['index']}] += sampled[{group['index']}];")
        lines += ["    end", "  end", ""]
    lines += ["  // report the counts", "  final begin",
              "    foreach (edges[i]) $display(\"LOAD_CLOCK %0d %0d\", i, edges[i]);",
              "    foreach (active[i]) $display(\"LOAD_ENABLE %0d %0d\", i, active[i]);", "  end", "endmodule", "",
              "bind txbuf_tb load_enable_monitor load_enable_monitor ();", ""]
    with open(os.path.join(work, "monitor.sv"), "w") as out:
        out.write("\n".join(lines))
    with open(os.path.join(work, "enables.json"), "w") as out:
        json.dump(table, out, indent=1)
    with open(os.path.join(work, "clocks.json"), "w") as out:
        json.dump(clocks, out, indent=1)
    print(f"load_enables: monitor of {len(table)} enables on {len(clocks)} clocks written")


if __name__ == "__main__":
    main()
