# Via enclosure over the whole GDS

import os
import sys

import klayout.db as db


def fail(message):
    print(f"via_enclosure: FAIL, {message}")
    sys.exit(1)


# Cut and metal layers of the kit's GDS, and the least enclosure of each rule in nm. Every
# rule asks for the enclosure on at least two opposite sides of the cut.
LAYERS = {"M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50, "V5": 55,
          "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90}
RULES = [
    ("V2.M2.EN.1", "V2", "M2", 5),
    ("V3.M3.EN.1", "V3", "M3", 5),
    ("V3.M4.EN.2", "V3", "M4", 11),
    ("V4.M4.EN.1", "V4", "M4", 11),
    ("V5.M5.EN.1", "V5", "M5", 11),
    ("V6.M6.EN.1", "V6", "M6", 11),
    ("V7.M7.EN.1", "V7", "M7", 11),
    ("V8.M8.EN.1", "V8", "M8", 20),
    ("V8.M9.EN.2", "V8", "M9", 20),
]
SHOWN = 10

gds_path = os.environ.get("CHECK_GDS", "")
if not gds_path:
    fail("CHECK_GDS is not set")
if not os.access(gds_path, os.R_OK):
    fail(f"cannot read {gds_path}")

# Read the layout and flatten each layer that a rule names
layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"cannot read {gds_path}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds_path} has {len(tops)} top cells")
top = tops[0]
nm = round(0.001 / layout.dbu)
print(f"via_enclosure: {gds_path}, top cell {top.name}, {len(RULES)} rules")

regions = {}
for name in sorted({rule[1] for rule in RULES} | {rule[2] for rule in RULES}):
    index = layout.find_layer(LAYERS[name], 0)
    if index is None:
        fail(f"{gds_path} has no layer {name} ({LAYERS[name]}/0)")
    region = db.Region(top.begin_shapes_rec(index))
    if region.is_empty():
        fail(f"{gds_path} has no shape on {name} ({LAYERS[name]}/0)")
    regions[name] = region


def enclosure(cut, metal, side, limit):
    """Largest extension of the metal past one side of the cut, up to limit nm."""
    for distance in range(limit + 1):
        grown = {
            "left": db.Box(cut.left - distance * nm, cut.bottom, cut.left, cut.top),
            "right": db.Box(cut.right, cut.bottom, cut.right + distance * nm, cut.top),
            "bottom": db.Box(cut.left, cut.bottom - distance * nm, cut.right, cut.bottom),
            "top": db.Box(cut.left, cut.top, cut.right, cut.top + distance * nm),
        }[side]
        if distance and not (db.Region(grown) - metal.interacting(db.Region(cut))).is_empty():
            return distance - 1
    return limit


# Widen each cut by the rule's value across one pair of opposite sides, then the other.
# A cut whose metal covers neither widened shape breaks the rule.
failures = 0
for rule, cut_layer, metal_layer, value in RULES:
    cuts = regions[cut_layer].dup()
    cuts.merged_semantics = False
    metal = regions[metal_layer]
    across = cuts.sized(value * nm, 0, 2)
    across.merged_semantics = False
    short_across = cuts.inside(across.not_inside(metal))
    along = short_across.sized(0, value * nm, 2)
    along.merged_semantics = False
    broken = short_across.inside(along.not_inside(metal))
    print(f"via_enclosure: {rule}, {cuts.count()} {cut_layer} cuts, {broken.count()} with less than "
          f"{value} nm of {metal_layer} on both pairs of opposite sides")
    for cut in sorted((polygon.bbox() for polygon in broken.each()), key=lambda box: (box.left, box.bottom))[:SHOWN]:
        sides = {side: enclosure(cut, metal, side, value) for side in ("left", "right", "bottom", "top")}
        print(f"via_enclosure:   {rule} at ({cut.center().x * layout.dbu:.3f}, {cut.center().y * layout.dbu:.3f}) um, "
              + ", ".join(f"{side} {sides[side]}" for side in sides) + " nm")
    failures += broken.count()

if failures:
    fail(f"{failures} cuts break an enclosure rule")
print(f"via_enclosure: PASS, every cut of {len(RULES)} rules enclosed on two opposite sides")
