# LEF abstract against the routed DEF

import os
import re
import subprocess
import sys

import klayout.db as db


def fail(message):
    print(f"lef_abstract: FAIL, {message}")
    sys.exit(1)


# Read the environment of the check
for name in ("CHECK_LEF", "CHECK_DEF", "CHECK_SETTINGS", "LEF_FILES"):
    if not os.environ.get(name):
        fail(f"{name} is not set")
lef_path = os.environ["CHECK_LEF"]
def_path = os.environ["CHECK_DEF"]
settings_path = os.environ["CHECK_SETTINGS"]
tech_path = os.environ["LEF_FILES"].split()[0]
for path in (lef_path, def_path, settings_path, tech_path):
    if not os.access(path, os.R_OK):
        fail(f"cannot read {path}")

# Read the routing layers and the NoC reservation from the level's settings
# Tcl sources them, so that the level's own file, which the settings source by LEVEL, takes effect.
names = ("min_routing_layer", "max_routing_layer", "noc_layer", "noc_track_period")
script = f"source {{{settings_path}}}\n" + "".join(f"puts \"{name} [set {name}]\"\n" for name in names)
try:
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"cannot read {settings_path} with tclsh: {error}")
if result.returncode != 0:
    fail(f"cannot read {settings_path}: {result.stderr.strip().splitlines()[0] if result.stderr.strip() else 'tclsh failed'}")
settings = dict(line.split(" ", 1) for line in result.stdout.splitlines() if " " in line)
for name in names:
    if name not in settings:
        fail(f"{settings_path} does not set {name}")
print(f"lef_abstract: level {os.environ.get('LEVEL', 'txbuf')}, signal layers {settings['min_routing_layer']} "
      f"to {settings['max_routing_layer']}, every {settings['noc_track_period']}. {settings['noc_layer']} track reserved")
noc_layer = settings["noc_layer"]
noc_period = int(settings["noc_track_period"])

# Read the routing layers' widths and spacings from the technology LEF
routing_layers = []
layer_rules = {}
with open(tech_path) as file:
    layer = None
    for line in file:
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and layer is None:
            layer = {"name": words[1]}
        elif layer is not None and words[:1] == ["END"] and len(words) > 1 and words[1] == layer["name"]:
            if layer.get("type") == "ROUTING":
                routing_layers.append(layer["name"])
                layer_rules[layer["name"]] = layer
            layer = None
        elif layer is not None and len(words) >= 2 and words[0] in ("TYPE", "WIDTH", "SPACING") and words[0].lower() not in layer:
            layer[words[0].lower()] = words[1] if words[0] == "TYPE" else float(words[1])
first = routing_layers.index(settings["min_routing_layer"]) if settings["min_routing_layer"] in routing_layers else -1
last = routing_layers.index(settings["max_routing_layer"]) if settings["max_routing_layer"] in routing_layers else -1
if first < 0 or last < 0 or noc_layer not in routing_layers:
    fail(f"cannot find the routing layers of {settings_path} in {tech_path}")
# The cells' own M1 counts too, so the abstract must cover it as well
covered_layers = routing_layers[: last + 1]

# Read the DEF's units, die, tracks and pins
die = None
units = None
tracks = None
def_pins = {}
with open(def_path) as file:
    pin = None
    in_pins = False
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) != 4:
                fail(f"cannot read the die of {def_path}: {line.strip()}")
            die = db.Box(*numbers)
        elif words[0] == "TRACKS" and words[1] == "X" and words[-2] == noc_layer:
            tracks = (int(words[2]), int(words[4]), int(words[6]))
        elif words[0] == "PINS":
            in_pins = True
        elif in_pins and words[0] == "END":
            break
        elif in_pins:
            if words[0] == "-":
                pin = {"name": words[1], "ports": [], "shapes": []}
                def_pins[words[1]] = pin
            text = " ".join(words)
            if "+ PORT" in text or (words[0] == "-" and "LAYER" in text):
                pin["ports"].append({"shapes": [], "place": None})
            for match in re.finditer(r"LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                if not pin["ports"]:
                    pin["ports"].append({"shapes": [], "place": None})
                layer, x1, y1, x2, y2 = match.groups()
                pin["ports"][-1]["shapes"].append((layer, db.Box(int(x1), int(y1), int(x2), int(y2))))
            match = re.search(r"(PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if match:
                pin["ports"][-1]["place"] = (int(match.group(2)), int(match.group(3)), match.group(4))
if die is None or units is None or tracks is None or not def_pins:
    fail(f"cannot read the die, units, {noc_layer} tracks or pins of {def_path}")

# Place each DEF pin shape on the die
orientations = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FW": db.Trans.M45, "FS": db.Trans.M0, "FE": db.Trans.M135,
}
def_shapes = {}
for name, pin in def_pins.items():
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            fail(f"pin {name} of {def_path} has a shape without a place")
        x, y, orientation = port["place"]
        if orientation not in orientations:
            fail(f"pin {name} of {def_path} has the orientation {orientation}")
        placement = db.Trans(db.Vector(x, y)) * orientations[orientation]
        shapes += [(layer, placement * box) for layer, box in port["shapes"]]
    def_shapes[name] = sorted((layer, box.left, box.bottom, box.right, box.top) for layer, box in shapes)

# Read the abstract's size, pins and obstructions
size = None
origin = (0.0, 0.0)
lef_shapes = {}
obstructions = {}
unread = []
with open(lef_path) as file:
    section = None
    name = None
    layer = None
    for line in file:
        words = line.replace(";", " ;").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            section, name = "pin", words[1]
            lef_shapes[name] = []
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif words[0] == "RECT" and section in ("pin", "obs"):
            numbers = [float(word) for word in (words[3:7] if words[1] == "MASK" else words[1:5])]
            box = db.DBox(*numbers).to_itype(1.0 / units)
            if section == "pin":
                lef_shapes[name].append((layer, box.left, box.bottom, box.right, box.top))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif words[0] in ("POLYGON", "PATH", "VIA"):
            unread.append(line.strip())
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == name:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
if unread:
    fail(f"{len(unread)} shapes of {lef_path} that this check cannot read, such as: {unread[0]}")
if size is None:
    fail(f"no SIZE in {lef_path}")
misses = []

# Compare the size and origin with the die
width, height = (round(value * units) for value in size)
if (width, height) != (die.width(), die.height()) or origin != (0.0, 0.0) or (die.left, die.bottom) != (0, 0):
    misses.append(f"size {size[0]} x {size[1]} um at origin {origin}, die {die.width() / units} x {die.height() / units} um "
                  f"at ({die.left / units}, {die.bottom / units})")
print(f"lef_abstract: size {size[0]} x {size[1]} um, die {die.width() / units} x {die.height() / units} um")

# Compare the pins by name, layer and place
lef_shapes = {name: sorted(shapes) for name, shapes in lef_shapes.items()}
missing = sorted(set(def_shapes) - set(lef_shapes))
extra = sorted(set(lef_shapes) - set(def_shapes))
moved = sorted(name for name in set(def_shapes) & set(lef_shapes) if def_shapes[name] != lef_shapes[name])
for kind, names in (("missing from the abstract", missing), ("not in the DEF", extra), ("with other shapes", moved)):
    if names:
        misses.append(f"{len(names)} pins {kind}, such as {' '.join(names[:5])}")
for name in moved[:3]:
    print(f"lef_abstract: {name}: DEF {def_shapes[name][:2]}, LEF {lef_shapes[name][:2]}")
print(f"lef_abstract: {len(def_shapes)} pins in the DEF, {len(lef_shapes)} in the abstract, {len(moved)} with other shapes")

# Find the reserved tracks and the lane each keeps open
# A shape must keep the layer's spacing from the wire that the top draws on a reserved track.
start, count, step = tracks
reserved = [start + index * step for index in range(0, count, noc_period)]
rule = layer_rules[noc_layer]
reach = round((rule["width"] / 2 + rule["spacing"]) * units)
lanes = db.Region([db.Box(x - reach, die.bottom, x + reach, die.top) for x in reserved]) & db.Region(die)
print(f"lef_abstract: {len(reserved)} reserved {noc_layer} tracks, each kept open {reach / units} um either side")

# Check that every layer is covered, and the reserved tracks open
die_region = db.Region(die)
for layer in covered_layers:
    blocked = db.Region(obstructions.get(layer, []))
    pins = db.Region([db.Box(*shape[1:]) for shapes in lef_shapes.values() for shape in shapes if shape[0] == layer])
    covered = (blocked + pins).merged()
    if layer == noc_layer:
        opened = blocked & lanes
        if not opened.is_empty():
            box = opened.bbox()
            misses.append(f"{layer}: obstructions on {opened.count()} spots of the reserved tracks "
                          f"({opened.area() / units ** 2:.3f} um2), within ({box.left / units} {box.bottom / units}) "
                          f"({box.right / units} {box.top / units})")
        open_area = die_region - covered - lanes
    else:
        open_area = die_region - covered
    print(f"lef_abstract: {layer}: {blocked.count()} obstructions, {open_area.area() / units ** 2:.3f} um2 left open")
    if not open_area.is_empty():
        box = open_area.bbox()
        misses.append(f"{layer}: {open_area.count()} gaps of {open_area.area() / units ** 2:.3f} um2 in the obstructions, "
                      f"within ({box.left / units} {box.bottom / units}) ({box.right / units} {box.top / units})")

# Judge the abstract
figures = f"{len(def_shapes)} pins, {len(covered_layers)} layers covered, {len(reserved)} {noc_layer} tracks open"
for miss in misses:
    print(f"lef_abstract: {miss}")
if misses:
    fail(f"{len(misses)} misses, {figures}")
print(f"lef_abstract: PASS, {figures}")
