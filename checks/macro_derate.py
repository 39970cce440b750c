#!/usr/bin/env python3
"""Macro check derates against the kit's sequential cells"""
import argparse
import gzip
import re
import statistics
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("lib_dir", type=Path)
parser.add_argument("constraints", type=Path)
args = parser.parse_args()


def fail(message):
    print(f"macro_derate: FAIL: {message}")
    sys.exit(1)


def constraint_values(corner):
    path = args.lib_dir / f"asap7sc7p5t_SEQ_SRAM_{corner}_nldm_220123.lib"
    if not path.is_file():
        fail(f"no library {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    found = {}
    for cell in re.split(r"\n\s*cell \(", text)[1:]:
        name = cell.split(")")[0]
        for block in cell.split("timing ()")[1:]:
            kind = re.search(r'timing_type : "?(\w+)"?', block)
            if not kind or kind.group(1) not in ("setup_rising", "hold_rising"):
                continue
            values = []
            for table in re.findall(r"values \((.*?)\);", block, re.S):
                values += [float(number) for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table)]
            found.setdefault((name, kind.group(1)), []).extend(values)
    if not found:
        fail(f"no setup or hold table in {path}")
    return found


# Ratio of each setup and hold entry to its typical value, entries of 2 ps and more
typical = constraint_values("TT")
ratios = {}
for corner in ("SS", "FF"):
    other = constraint_values(corner)
    for kind in ("setup_rising", "hold_rising"):
        pairs = [(value, other[key][index]) for key, values in typical.items() if key[1] == kind and key in other
                 for index, value in enumerate(values) if abs(value) >= 2 and index < len(other[key])]
        if len(pairs) < 100:
            fail(f"only {len(pairs)} {kind} entries at {corner}")
        ratios[corner, kind] = statistics.median(theirs / ours for ours, theirs in pairs)
        print(f"macro_derate: {corner}/TT {kind}: median {ratios[corner, kind]:.3f} over {len(pairs)} entries")

# Factors: the slow corner's ratio, never below 1 where the typical value is the larger
expected = {
    "late": round(max(1.0, ratios["SS", "setup_rising"]), 2),
    "early": round(max(1.0, ratios["SS", "hold_rising"]), 2),
}
if max(ratios["FF", "setup_rising"], ratios["FF", "hold_rising"]) > 1:
    fail("a fast-corner ratio exceeds 1, so the typical view is not the pessimistic one there")

# Compare the constraints' slow-corner factors
text = args.constraints.read_text()
for side, factor in expected.items():
    match = re.search(rf"set macro_check_{side} ([0-9.]+)", text)
    if not match:
        fail(f"{args.constraints} sets no macro_check_{side}")
    if abs(float(match.group(1)) - factor) > 0.005:
        fail(f"macro_check_{side} is {match.group(1)} in {args.constraints}, the kit gives {factor:.2f}")
    print(f"macro_derate: macro_check_{side} {factor:.2f} matches the kit")
print("macro_derate: PASS")
