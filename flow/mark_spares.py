"""Mark the spare cell groups on a layout picture of the whole die."""
import csv
import subprocess
import sys

picture, spare_map, def_file, marked = sys.argv[1:5]

# Read the die from the layout
units = die = None
with open(def_file) as handle:
    for line in handle:
        fields = line.split()
        if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(fields[3])
        elif fields[:1] == ["DIEAREA"]:
            die = [float(fields[i]) for i in (2, 3, 6, 7)]
            break
if units is None or die is None:
    sys.exit("mark: no units or die area in " + def_file)
die_width = (die[2] - die[0]) / units
die_height = (die[3] - die[1]) / units

# Find each group's extent
groups = {}
with open(spare_map) as handle:
    rows = csv.DictReader(line for line in handle if not line.startswith("#"))
    for row in rows:
        group = row["instance"].split("_")[1]
        x = float(row["x_um"])
        y = float(row["y_um"])
        box = groups.setdefault(group, [x, y, x, y])
        box[0] = min(box[0], x)
        box[1] = min(box[1], y)
        box[2] = max(box[2], x + 1.4)
        box[3] = max(box[3], y + 0.27)
if not groups:
    sys.exit("mark: no spare cells in " + spare_map)

# Scale the die onto the picture and draw a box round each group
size = subprocess.run(["identify", "-format", "%w %h", picture], check=True,
                      capture_output=True, text=True).stdout.split()
width, height = int(size[0]), int(size[1])
scale_x = width / die_width
scale_y = height / die_height
draw = []
for x0, y0, x1, y1 in groups.values():
    centre_x = (x0 + x1) / 2 * scale_x
    centre_y = height - (y0 + y1) / 2 * scale_y
    half = max(6, (x1 - x0) * scale_x / 2 + 3)
    draw.append("rectangle %d,%d %d,%d" % (centre_x - half, centre_y - half, centre_x + half, centre_y + half))
subprocess.run(["convert", picture, "-fill", "none", "-stroke", "red", "-strokewidth", "3",
                "-draw", " ".join(draw), marked], check=True)
print("mark: %d groups marked on %s" % (len(groups), marked))
