#!/usr/bin/env python3
"""Layout with one scan flop's clock pin cut, for the negative test of the shift simulation."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cut_clock.py ROUTED.def OUTPUT.def")
    with open(sys.argv[1]) as source:
        text = source.read()

    # Pick the first scan flop
    flop = re.search(r"^\s+- (\S+) SDFH\w+ ", text, re.M)
    if flop is None:
        sys.exit("cut_clock: no scan flop in the layout")
    name = flop.group(1)

    # Take its clock pin off the net
    pin = f"( {name} CLK )"
    nets = text.index("\nNETS ")
    if text.count(pin, nets) != 1:
        sys.exit(f"cut_clock: cannot find {pin} once among the nets")
    text = text[:nets] + text[nets:].replace(pin, "", 1)
    with open(sys.argv[2], "w") as target:
        target.write(text)
    print(f"cut_clock: {name} has no clock in {sys.argv[2]}")


if __name__ == "__main__":
    main()
