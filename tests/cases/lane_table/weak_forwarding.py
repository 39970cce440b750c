#!/usr/bin/env python3
"""Layout with one lane's clock forwarding inverter swapped for the kit's weakest, for the lane table."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: weak_forwarding.py ROUTED.def OUTPUT.def LANE")
    source_name, output_name, lane = sys.argv[1:]
    with open(source_name) as source:
        text = source.read()

    # Swap the cell of the lane's forwarding inverter
    # The weak inverter's output rises much more slowly than it falls, so the lane clock's
    # high time at its pin shrinks. The parasitics of the routed design still fit.
    pattern = rf"^(\s+- u_egress\.u_lane\\\[{lane}\\\]\.u_clk\.u_cell )(INVx\w+)( )"
    matches = re.findall(pattern, text, re.M)
    if len(matches) != 1:
        sys.exit(f"weak_forwarding: {len(matches)} forwarding cells of lane {lane} in {source_name}, not 1")
    text = re.sub(pattern, r"\g<1>INVxp33_ASAP7_75t_R\g<3>", text, flags=re.M)
    print(f"weak_forwarding: lane {lane} forwarding inverter {matches[0][1]} swapped for INVxp33_ASAP7_75t_R")

    with open(output_name, "w") as output:
        output.write(text)
    print(f"weak_forwarding: wrote {output_name}")


if __name__ == "__main__":
    main()
