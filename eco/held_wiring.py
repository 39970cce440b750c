#!/usr/bin/env python3
# Held wiring comparison

import argparse
import re
import sys

from splice import SpliceError, read_changes, read_lines, section, statements


def main():
    parser = argparse.ArgumentParser(description="Compare the wiring of every unchanged net between two DEFs")
    parser.add_argument("base", help="DEF before the ECO")
    parser.add_argument("patched", help="DEF after the ECO")
    parser.add_argument("changes", help="change list")
    args = parser.parse_args()

    base = read_lines(args.base)
    patched = read_lines(args.patched)
    routes, branches = read_changes(args.changes)
    changed = set(routes) | set(branches)
    faults = 0

    # Sections that hold wiring or the reservation, line by line
    for name in ("SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES"):
        base_first, base_last = section(base, name, args.base)
        patched_first, patched_last = section(patched, name, args.patched)
        same = base[base_first:base_last + 1] == patched[patched_first:patched_last + 1]
        print(f"held: {name} {'identical' if same else 'DIFFERS'}, {base_last - base_first + 1} lines")
        faults += not same

    # Every net of the base that the change list leaves alone, line by line
    base_nets = statements(base, *section(base, "NETS", args.base), args.base)
    patched_nets = statements(patched, *section(patched, "NETS", args.patched), args.patched)
    compared = lines = 0
    for name, (first, last) in base_nets.items():
        if name in changed:
            continue
        if name not in patched_nets:
            print(f"held: net {name} is missing from {args.patched}")
            faults += 1
            continue
        patched_first, patched_last = patched_nets[name]
        if base[first:last + 1] != patched[patched_first:patched_last + 1]:
            print(f"held: net {name} DIFFERS")
            faults += 1
        compared += 1
        lines += last - first + 1
    print(f"held: {compared} unchanged nets compared, {lines} lines")

    # A branched net keeps its routing lines and only gains lines after them
    for name in branches:
        first, last = base_nets[name]
        patched_first, patched_last = patched_nets[name]
        routing = next(i for i in range(first, last + 1) if base[i].lstrip().startswith("+ ROUTED"))
        kept = base[routing:last] + [re.sub(r"\s*;(\s*)$", r"\1", base[last])]
        offset = next(i for i in range(patched_first, patched_last + 1)
                      if patched[i].lstrip().startswith("+ ROUTED"))
        if patched[offset:offset + len(kept)] != kept:
            print(f"held: branched net {name} lost or changed its routing")
            faults += 1
        else:
            print(f"held: branched net {name} keeps its {len(kept)} routing lines, "
                  f"{patched_last - offset + 1 - len(kept)} lines added")

    # Nets that the change list names: lines before and after
    other = set(patched_nets) - set(base_nets)
    print(f"held: {len(other)} nets only in {args.patched}: {' '.join(sorted(other))}")
    for name in routes:
        before = base_nets[name][1] - base_nets[name][0] + 1 if name in base_nets else 0
        after = patched_nets[name][1] - patched_nets[name][0] + 1
        print(f"held: route {name}, {before} lines before, {after} after")
    if faults:
        print(f"held: FAIL, {faults} differences")
        sys.exit(1)
    print("held: PASS, every unchanged net and the wiring sections are identical")


if __name__ == "__main__":
    try:
        main()
    except (SpliceError, OSError, StopIteration, KeyError) as error:
        print(f"held: FAIL, {error!r}")
        sys.exit(1)
