# Cell renaming of the hand-off views

import os
import re
import sys

source, target, old_name, new_name = sys.argv[1:5]
kind = os.path.splitext(source)[1]


def fail(message):
    print(f"rename: FAIL, {message}")
    sys.exit(1)


# Name fields of each text view: the line's pattern, with the name as its second group,
# and how many such lines carrying the old name the view must hold
NAME_FIELDS = {
    ".lef": [
        ("MACRO", r"(\s*MACRO\s+)(\S+)(\s*)", 1, 1),
        ("FOREIGN", r"(\s*FOREIGN\s+)(\S+)(\s.*)?", 0, 1),
        ("END", r"(\s*END\s+)(\S+)(\s*)", 1, 1),
    ],
    ".lib": [
        ("library", r"(\s*library\s*\(\s*\"?)([^\"\s)]+)(\"?\s*\).*)", 1, 1),
        ("cell", r"(\s*cell\s*\(\s*\"?)([^\"\s)]+)(\"?\s*\).*)", 1, 1),
    ],
    ".sdc": [
        ("current_design", r"(\s*current_design\s+)(\S+)(\s*)", 1, None),
    ],
    ".v": [
        ("module", r"(\s*module\s+)([A-Za-z_][\w$]*)(\W.*)?", 1, 1),
    ],
}


# Rename the name fields of a text view, line by line
def rename_text():
    fields = [(label, re.compile(pattern, re.S), least, most) for label, pattern, least, most in NAME_FIELDS[kind]]
    word = re.compile(rf"(?<![\w$]){re.escape(old_name)}(?![\w$])")
    new_word = re.compile(rf"(?<![\w$]){re.escape(new_name)}(?![\w$])")
    counts = {label: 0 for label, _, _, _ in fields}
    lines = []
    with open(source, encoding="latin-1", newline="") as file:
        for number, line in enumerate(file, 1):
            if new_word.search(line):
                fail(f"{source} line {number} already holds {new_name}")
            body = line.rstrip("\r\n")
            ending = line[len(body):]
            for label, pattern, _, _ in fields:
                match = pattern.fullmatch(body)
                if not match:
                    continue
                name = match.group(2)

                # A library is named after its cell, with the corner after it
                if label == "library" and name.startswith(old_name + "_"):
                    renamed = new_name + name[len(old_name):]
                elif name == old_name:
                    renamed = new_name
                else:
                    continue
                body = match.group(1) + renamed + (match.group(3) or "")
                counts[label] += 1
                break
            if word.search(body):
                fail(f"{source} line {number} holds {old_name} outside a name field: {body.strip()[:80]}")
            lines.append(body + ending)

    # Every name field must be found as often as the view's format has it
    for label, _, least, most in fields:
        if counts[label] < least or (most is not None and counts[label] > most):
            fail(f"{source} has {counts[label]} {label} lines that name {old_name}")
    with open(target + ".new", "w", encoding="latin-1", newline="") as file:
        file.writelines(lines)
    os.replace(target + ".new", target)
    print(f"rename: wrote {target}, " + ", ".join(f"{count} {label}" for label, count in counts.items()))


# Rename the top cell of a GDS, keeping its library name, units and every other cell
def rename_gds():
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old_name]:
        fail(f"{source} has the top cells {' '.join(tops) or 'none'}, not {old_name} alone")
    if layout.cell(new_name) is not None:
        fail(f"{source} already holds a cell {new_name}")
    layout.rename_cell(layout.cell(old_name).cell_index(), new_name)

    # Write without the writer's dates, as the GDS merge does
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    library = layout.meta_info_value("libname")
    if library:
        options.gds2_libname = library
    layout.write(target + ".new", options)
    os.replace(target + ".new", target)
    print(f"rename: wrote {target}, top cell {new_name}, {layout.cells()} cells")


if kind == ".gds":
    rename_gds()
elif kind in NAME_FIELDS:
    rename_text()
else:
    fail(f"no renaming for {source}")
