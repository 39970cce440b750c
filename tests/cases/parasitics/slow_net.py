#!/usr/bin/env python3
"""Parasitics with one net made slow, for the negative tests of the timing checks."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", help="extracted parasitics of the routed design")
    parser.add_argument("output", help="copy with one net's resistance raised")
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--port", help="raise the net on this port")
    choice.add_argument("--clock-leaf", action="store_true",
                        help="raise the net that reaches the most register clock pins")
    parser.add_argument("--factor", type=float, default=100.0)
    arguments = parser.parse_args()

    # Split the file into its nets
    with open(arguments.spef) as source:
        text = source.read()
    nets = list(re.finditer(r"^\*D_NET (\S+) .*?^\*END$", text, re.M | re.S))
    print(f"slow_net: {len(nets)} nets in {arguments.spef}")

    # Pick the net
    def score(net):
        body = net.group(0)
        if arguments.port:
            return 1 if re.search(rf"^\*P {re.escape(arguments.port)} ", body, re.M) else 0
        return len(re.findall(r"^\*I \S+:CLK I", body, re.M))

    chosen = max(nets, key=score, default=None)
    if chosen is None or score(chosen) == 0:
        sys.exit("slow_net: no net matches")
    print(f"slow_net: net {chosen.group(1)}, score {score(chosen)}, resistance times {arguments.factor}")

    # Scale every resistor of that net
    def scale(line):
        fields = line.group(0).split()
        fields[3] = f"{float(fields[3]) * arguments.factor:g}"
        return " ".join(fields)

    body = chosen.group(0)
    head, resistors = body.split("*RES", 1)
    resistors = re.sub(r"^\d+ \S+ \S+ \S+", scale, resistors, flags=re.M)
    with open(arguments.output, "w") as target:
        target.write(text[:chosen.start()] + head + "*RES" + resistors + text[chosen.end():])
    print(f"slow_net: wrote {arguments.output}")


if __name__ == "__main__":
    main()
