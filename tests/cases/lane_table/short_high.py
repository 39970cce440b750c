#!/usr/bin/env python3
"""Constraints in which one lane clock falls early, for the lane table."""

import os
import re
import shutil
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: short_high.py CONSTRAINTS_DIR OUTPUT_DIR LANE")
    source_dir, output_dir, lane = sys.argv[1:]

    # Copy every constraint file, since each mode's SDC sources the shared ones beside it
    os.makedirs(output_dir, exist_ok=True)
    for name in os.listdir(source_dir):
        shutil.copy(os.path.join(source_dir, name), output_dir)
    shared = os.path.join(output_dir, "functional.tcl")
    with open(shared) as source:
        text = source.read()

    # Make the lane's clock fall early
    # The clock rises on the falling core edge as before and falls after 480 ps and the duty-cycle
    # error, so its data window does not move. The path to the pin takes about 11 ps more off the
    # high phase, which leaves about 470 ps at the pin in both modes: under the 480 ps of func and
    # over the 450 ps of func_1000.
    pattern = r"^(  )(create_generated_clock -name lane\$\{lane\}_clk .*)$"
    matches = re.findall(pattern, text, re.M)
    if len(matches) != 1:
        sys.exit(f"short_high: {len(matches)} lane clock definitions in {shared}, not 1")
    early = (f"\\1if {{$lane == {lane}}} {{\n"
             f"\\1  create_generated_clock -name lane${{lane}}_clk -source [get_ports core_clk] -edges {{2 3 4}} \\\\\n"
             f"\\1    -edge_shift [list 0 [expr {{480 + 0.005 * $core_period - $core_period / 2.0}}] 0] [get_ports lane${{lane}}_clk]\n"
             f"\\1}} else {{\n"
             f"\\1  \\2\n"
             f"\\1}}")
    text = re.sub(pattern, early, text, flags=re.M)
    with open(shared, "w") as output:
        output.write(text)
    print(f"short_high: lane {lane} clock falls 480 ps and the duty-cycle error after it rises, in {shared}")


if __name__ == "__main__":
    main()
