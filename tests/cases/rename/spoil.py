# Spoil a renamed view in one way

import re
import shutil
import sys

source, target, fault = sys.argv[1:4]


def read():
    with open(source, encoding="latin-1", newline="") as file:
        return file.read()


def write(text):
    with open(target, "w", encoding="latin-1", newline="") as file:
        file.write(text)


# Change the first number of the first line that matches, by a small step
def nudge(text, line_pattern, step):
    match = re.search(line_pattern, text, re.M)
    if not match:
        sys.exit(f"spoil: no line of {source} matches {line_pattern}")
    value = match.group(2)
    decimals = len(value.split(".")[1]) if "." in value else 0
    changed = f"{float(value) + step:.{max(decimals, 3)}f}"
    print(f"spoil: '{match.group(0).strip()[:80]}' takes {changed} for {value}")
    return text[:match.start(2)] + changed + text[match.end(2):]


# Move one shape of the top cell by 5 nm
if fault == "moved_shape":
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    moved = None
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                moved = (layout.get_info(layer), shape.bbox())
                shape.transform(db.Trans(db.Vector(int(round(0.005 / layout.dbu)), 0)))
                break
        if moved:
            break
    if not moved:
        sys.exit(f"spoil: no shape in the top cell of {source}")
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)
    print(f"spoil: moved the shape at {moved[1]} on {moved[0]} by 5 nm")

# Rename a standard cell as well as the top cell
elif fault == "cell_name":
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    names = sorted(layout.cell(index).name for index in top.each_child_cell())
    cell = layout.cell(names[0])
    layout.rename_cell(cell.cell_index(), names[0] + "_north")
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)
    print(f"spoil: renamed {names[0]} to {names[0]}_north")

# Move the first pin shape of the abstract by 1 nm
elif fault == "lef_value":
    write(nudge(read(), r"^(\s*RECT\s+)(-?[\d.]+)", 0.001))

# Raise the first pin capacitance of the timing model
elif fault == "lib_value":
    write(nudge(read(), r"^(\s*capacitance\s*:\s*)([\d.]+)", 0.001))

# Change the first input delay of the constraints
elif fault == "sdc_value":
    write(nudge(read(), r"^(set_input_delay\s+)([\d.]+)", 1.0))

# Turn one logic gate from AND into OR, outside the spare cells
elif fault == "gate":
    text = read()
    match = re.search(r"^\s*(AND2x2)(_ASAP7_75t_(?:R|L|SL))\s+(?!spare)(\S+)\s*\(", text, re.M)
    if not match:
        sys.exit(f"spoil: no AND2x2 gate in {source}")
    print(f"spoil: {match.group(3)} turned from AND2x2 into OR2x2")
    write(text[:match.start(1)] + "OR2x2" + text[match.end(1):])

# Leave the view under the design's name, as if the renaming step had been skipped
elif fault == "unrenamed":
    shutil.copyfile(source, target)
    print(f"spoil: copied {source} unrenamed")

# Drop the design's name from the constraints
elif fault == "no_design":
    text, count = re.subn(r"^current_design\s+\S+\s*\n", "", read(), flags=re.M)
    if not count:
        sys.exit(f"spoil: no current_design in {source}")
    write(text)
    print(f"spoil: dropped {count} current_design lines")
else:
    sys.exit(f"spoil: unknown fault {fault}")
