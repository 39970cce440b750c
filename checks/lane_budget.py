#!/usr/bin/env python3
"""Lane output budget of a mode's constraints"""

import re
import sys

LINE = re.compile(r"^set_output_delay (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\] -(max|min) -add_delay "
                  r"\[get_ports \{(lane\d_(?:data|ctrl)\[\d+\])\}\]$")


def fail(message):
    print(f"lane_budget: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        print("usage: lane_budget.py SDC VALID_PS", file=sys.stderr)
        sys.exit(2)
    path, valid = sys.argv[1], float(sys.argv[2])
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))

    # Read the lane output delays as the timer wrote them
    delays = {}
    for line in lines:
        if not line.startswith("set_output_delay") or "lane" not in line:
            continue
        match = LINE.match(line)
        if not match:
            fail(f"unparsed line: {line}")
        value, clock, edge, port = match.groups()
        delays[(port, edge)] = (float(value), clock)

    # Every lane bit needs the receiver's budget on both sides, against its own lane clock
    ports = [f"lane{lane}_data[{bit}]" for lane in range(8) for bit in range(64)]
    ports += [f"lane{lane}_ctrl[{bit}]" for lane in range(8) for bit in range(8)]
    misses = []
    for port in ports:
        clock = f"{port[:5]}_clk"
        for edge, bound in (("max", valid), ("min", -valid)):
            if (port, edge) not in delays:
                misses.append(f"{port} has no -{edge} output delay")
                continue
            value, named = delays[(port, edge)]
            if named != clock:
                misses.append(f"{port} -{edge} is against {named}, not {clock}")
            elif (edge == "max" and value < bound) or (edge == "min" and value > bound):
                misses.append(f"{port} -{edge} is {value:g} ps, easier than {bound:g} ps")
    for miss in misses[:10]:
        print(f"lane_budget: {miss}")
    if misses:
        fail(f"{len(misses)} of {2 * len(ports)} lane output delays in {path} miss {valid:g} ps either side")
    print(f"lane_budget: PASS, {len(ports)} lane bits at least {valid:g} ps either side of their lane clocks in {path}")


if __name__ == "__main__":
    main()
