# Small layouts for the via enclosure check

import sys

import klayout.db as db

# Write a layout with one via stack per cut layer, each cut enclosed as the rules ask, and
# with the bad case, two V7 cuts at the end of an M7 strap: one 4 nm short of the line end,
# as the power grid left them, and one flush with it.
case, path = sys.argv[1], sys.argv[2]
if case not in ("good", "short_end"):
    sys.exit(f"make_layout: unknown case {case}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("via_enclosure_case")
layers = {name: layout.layer(number, 0) for name, number in
          (("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35), ("M4", 40), ("V4", 45), ("M5", 50),
           ("V5", 55), ("M6", 60), ("V6", 65), ("M7", 70), ("V7", 75), ("M8", 80), ("V8", 85), ("M9", 90))}

# Draw each cut at x, with its metal below extended along x and its metal above along y
stack = [("V2", "M2", "M3", 16, 5, 5), ("V3", "M3", "M4", 16, 5, 11), ("V4", "M4", "M5", 24, 11, 11),
         ("V5", "M5", "M6", 24, 11, 11), ("V6", "M6", "M7", 32, 11, 11), ("V7", "M7", "M8", 32, 11, 11),
         ("V8", "M8", "M9", 40, 20, 20)]
for index, (cut, below, above, size, below_enclosure, above_enclosure) in enumerate(stack):
    x = 1000 * index
    half = size // 2
    top.shapes(layers[cut]).insert(db.Box(x - half, -half, x + half, half))
    top.shapes(layers[below]).insert(db.Box(x - half - below_enclosure, -half, x + half + below_enclosure, half))
    top.shapes(layers[above]).insert(db.Box(x - half, -half - above_enclosure, x + half, half + above_enclosure))

# Put V7 cuts 4 nm and 0 nm short of an M7 strap's end, under a wide M8 strap
if case == "short_end":
    for x, gap in ((20000, 4), (21000, 0)):
        top.shapes(layers["M7"]).insert(db.Box(x - 16, 5000, x + 16, 9000 + gap))
        top.shapes(layers["V7"]).insert(db.Box(x - 16, 8968, x + 16, 9000))
    top.shapes(layers["M8"]).insert(db.Box(19000, 7400, 22000, 9000))

layout.write(path)
print(f"make_layout: {case} case in {path}")
