#!/usr/bin/env python3
# Spoiled copies of a patched DEF

import re
import sys

patched, changes, output, kind = sys.argv[1:5]
with open(changes) as file:
    changed = [line.split()[1] for line in file if line.split()[:1] in (["route"], ["branch"])]
routed = [line.split()[1] for line in open(changes) if line.split()[:1] == ["route"]]
with open(patched, encoding="latin-1", newline="") as file:
    lines = file.readlines()
nets = lines.index(next(line for line in lines if line.startswith("NETS ")))


def statement(name):
    first = next(i for i in range(nets, len(lines)) if re.match(rf"\s*- {re.escape(name)} ", lines[i]))
    last = next(i for i in range(first, len(lines)) if lines[i].rstrip().endswith(";"))
    return first, last


if kind == "open":
    # Drop the last via of the first routed net, which leaves one of its pins open
    first, last = statement(routed[0])
    lines[last - 1] = re.sub(r"(\s*)$", r" ;\1", lines[last - 1], count=1)
    print(f"spoil: {routed[0]} loses '{lines[last].strip()}'")
    del lines[last]
elif kind == "moved":
    # Move one wire of the first unchanged routed net by one track
    for index in range(nets + 1, len(lines)):
        match = re.match(r"\s*- (\S+) ", lines[index])
        if match and match.group(1) not in changed:
            first, last = statement(match.group(1))
            if last > first:
                break
    lines[last] = re.sub(r"\( (\d+) ", lambda m: f"( {int(m.group(1)) + 36} ", lines[last], count=1)
    print(f"spoil: {match.group(1)} has '{lines[last].strip()}'")
elif kind == "blocked":
    # Cover the cells of the first routed net with blockages on M2 to M4, so that the
    # router cannot reach their pins
    first, last = statement(routed[0])
    cells = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", " ".join(lines[first:last + 1]))
    places = []
    for line in lines[:nets]:
        match = re.match(r"\s*- (\S+) \S+ .*PLACED \( (\d+) (\d+) \)", line)
        if match and match.group(1) in cells:
            places.append((int(match.group(2)), int(match.group(3))))
    x1, y1 = min(p[0] for p in places) - 500, min(p[1] for p in places) - 500
    x2, y2 = max(p[0] for p in places) + 1000, max(p[1] for p in places) + 800
    start = next(i for i, line in enumerate(lines) if line.startswith("BLOCKAGES "))
    count = int(lines[start].split()[1])
    lines[start] = f"BLOCKAGES {count + 3} ;\n"
    for layer in ("M2", "M3", "M4"):
        lines.insert(start + 1, f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n")
    print(f"spoil: blockages on M2 to M4 over ( {x1} {y1} ) ( {x2} {y2} ), around {' '.join(cells)}")
else:
    sys.exit(f"spoil: no kind {kind}")

with open(output, "w", encoding="latin-1", newline="") as file:
    file.writelines(lines)
