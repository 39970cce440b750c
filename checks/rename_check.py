# Renamed hand-off views against their inputs

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--from", dest="old_name", required=True)
parser.add_argument("--to", dest="new_name", required=True)
parser.add_argument("--equivalence", default="", help="command that proves two netlists equal: GOLDEN TOP CANDIDATE TOP")
parser.add_argument("--run", default="build/rename_check", help="folder of the equivalence run")
parser.add_argument("pairs", nargs="+", help="input and output of each view")
arguments = parser.parse_args()
old_name = arguments.old_name
new_name = arguments.new_name
if len(arguments.pairs) % 2:
    sys.exit("rename_check: FAIL, the views must come in pairs of input and output")
pairs = list(zip(arguments.pairs[0::2], arguments.pairs[1::2]))

# Lines that may carry the cell's name, by kind of view: the name is the second group,
# and each input must hold at least the given number of them
NAME_LINES = {
    ".lef": [("MACRO", r"(\s*MACRO\s+)(\S+)(\s*)", 1),
             ("FOREIGN", r"(\s*FOREIGN\s+)(\S+)(\s.*)?", 0),
             ("END", r"(\s*END\s+)(\S+)(\s*)", 1)],
    ".lib": [("library", r"(\s*library\s*\(\s*\"?)([^\"\s)]+)(\"?\s*\).*)", 1),
             ("cell", r"(\s*cell\s*\(\s*\"?)([^\"\s)]+)(\"?\s*\).*)", 1)],
    ".sdc": [("current_design", r"(\s*current_design\s+)(\S+)(\s*)", 1)],
    ".v": [("module", r"(\s*module\s+)([A-Za-z_][\w$]*)(\W.*)?", 1)],
}


def report(view, comparison, passed, detail):
    print(f"rename_check: {view} {comparison} {'PASS' if passed else 'FAIL'}, {detail}", flush=True)
    return passed


def short(line):
    line = line.strip()
    return line if len(line) <= 90 else line[:87] + "..."


# Read a name line into its label, name and the text around the name
def name_line(kind, line):
    for label, pattern, _ in NAME_LINES[kind]:
        match = re.fullmatch(pattern, line, re.S)
        if match:
            return label, match.group(2), match.group(1) + "\0" + (match.group(3) or "")
    return None


# A library takes the cell's name with its corner after it
def renamed(label, name, source, target):
    if name == source:
        return target
    if label == "library" and name.startswith(source + "_"):
        return target + name[len(source):]
    return None


# Compare a text view line by line: a line may differ only in a name field, from the old name to the new
def compare_text(source, target, view):
    kind = os.path.splitext(target)[1]
    with open(source, encoding="latin-1", newline="") as file:
        old_lines = file.read().splitlines()
    with open(target, encoding="latin-1", newline="") as file:
        new_lines = file.read().splitlines()
    old_word = re.compile(rf"(?<![\w$]){re.escape(old_name)}(?![\w$])")
    new_word = re.compile(rf"(?<![\w$]){re.escape(new_name)}(?![\w$])")
    found = {label: 0 for label, _, _ in NAME_LINES[kind]}
    faults = []
    for number, (old_line, new_line) in enumerate(zip(old_lines, new_lines), 1):
        if new_word.search(old_line):
            faults.append(f"input line {number} already holds {new_name}")
            continue
        old_field = name_line(kind, old_line) if old_name in old_line else None
        if old_field and renamed(old_field[0], old_field[1], old_name, new_name):
            label, name, frame = old_field
            new_field = name_line(kind, new_line)
            if new_field != (label, renamed(label, name, old_name, new_name), frame):
                faults.append(f"line {number}, {label} {name} became '{short(new_line)}'")
            found[label] += 1
        elif old_line != new_line:
            faults.append(f"line {number} differs beside the name: '{short(old_line)}' against '{short(new_line)}'")
        elif old_word.search(old_line):
            faults.append(f"input line {number} holds {old_name} outside a name field: '{short(old_line)}'")
    if len(old_lines) != len(new_lines):
        faults.append(f"{len(old_lines)} lines in, {len(new_lines)} lines out")
    for label, _, least in NAME_LINES[kind]:
        if found[label] < least:
            faults.append(f"unparsed input, no {label} line names {old_name}")
    if faults:
        more = f" (and {len(faults) - 3} more)" if len(faults) > 3 else ""
        return report(view, "text", False, "; ".join(faults[:3]) + more)
    names = ", ".join(f"{count} {label}" for label, count in found.items() if count)
    return report(view, "text", True, f"{len(old_lines)} lines equal to {os.path.basename(source)} but for {names}")


# Compare a GDS with its input after renaming its top cell back, every cell, layer, shape,
# instance, text and property
def compare_gds(source, target, view):
    import klayout.db as db

    layouts = []
    for path in (source, target):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    old_layout, new_layout = layouts
    old_tops = [cell.name for cell in old_layout.top_cells()]
    new_tops = [cell.name for cell in new_layout.top_cells()]
    if old_tops != [old_name]:
        return report(view, "layout", False, f"unparsed input, top cells {' '.join(old_tops) or 'none'} instead of {old_name}")
    if new_tops != [new_name]:
        return report(view, "layout", False, f"top cells {' '.join(new_tops) or 'none'} instead of {new_name}")
    if new_layout.cell(old_name) is not None:
        return report(view, "layout", False, f"a cell {old_name} is left beside the top cell {new_name}")
    for key in ("libname",):
        if old_layout.meta_info_value(key) != new_layout.meta_info_value(key):
            return report(view, "layout", False, f"{key} {old_layout.meta_info_value(key)} became {new_layout.meta_info_value(key)}")
    new_layout.rename_cell(new_layout.cell(new_name).cell_index(), old_name)

    # Collect the first differences by cell and layer
    difference = db.LayoutDiff()
    faults = []
    where = {"cell": "", "layer": ""}

    def note(text):
        if len(faults) < 3:
            faults.append(f"{text} in {where['cell']}{' on ' + where['layer'] if where['layer'] else ''}")

    def begin_cell(cell_a, cell_b):
        where["cell"] = cell_a.name if cell_a else cell_b.name
        where["layer"] = ""

    def begin_layer(layer, index_a, index_b):
        where["layer"] = str(layer)

    difference.on_begin_cell += begin_cell
    difference.on_begin_layer += begin_layer
    difference.on_dbu_differs += lambda a, b: faults.append(f"database unit {a} became {b}")
    difference.on_cell_in_a_only += lambda cell: faults.append(f"cell {cell.name} only in the input")
    difference.on_cell_in_b_only += lambda cell: faults.append(f"cell {cell.name} only in the output")
    difference.on_layer_in_a_only += lambda layer: note(f"layer {layer} only in the input")
    difference.on_layer_in_b_only += lambda layer: note(f"layer {layer} only in the output")
    difference.on_polygon_in_a_only += lambda shape, prop: note(f"polygon {shape.bbox()} only in the input")
    difference.on_polygon_in_b_only += lambda shape, prop: note(f"polygon {shape.bbox()} only in the output")
    difference.on_box_in_a_only += lambda shape, prop: note(f"box {shape} only in the input")
    difference.on_box_in_b_only += lambda shape, prop: note(f"box {shape} only in the output")
    difference.on_path_in_a_only += lambda shape, prop: note(f"path {shape.bbox()} only in the input")
    difference.on_path_in_b_only += lambda shape, prop: note(f"path {shape.bbox()} only in the output")
    difference.on_text_in_a_only += lambda shape, prop: note(f"text {shape.string} only in the input")
    difference.on_text_in_b_only += lambda shape, prop: note(f"text {shape.string} only in the output")
    difference.on_edge_in_a_only += lambda shape, prop: note(f"edge {shape} only in the input")
    difference.on_edge_in_b_only += lambda shape, prop: note(f"edge {shape} only in the output")
    difference.on_instance_in_a_only += lambda instance, prop: note(f"instance {instance} only in the input")
    difference.on_instance_in_b_only += lambda instance, prop: note(f"instance {instance} only in the output")

    # Compare in verbose mode, since the comparison names no shape, instance or text without it
    equal = difference.compare(old_layout, new_layout, db.LayoutDiff.Verbose)
    if not equal:
        return report(view, "layout", False, "; ".join(faults) or "the layouts differ")
    cells = old_layout.cells()
    layers = len(old_layout.layer_indexes())
    return report(view, "layout", True, f"equal to {os.path.basename(source)} with the top cell named back, "
                                        f"{cells} cells on {layers} layers")


# Prove a netlist equal to its input with the equivalence command
def compare_netlist(source, target, view):
    if not arguments.equivalence:
        return report(view, "equivalence", False, "no equivalence command given")
    command = shlex.split(arguments.equivalence) + [source, old_name, target, new_name, arguments.run]
    start = time.time()
    status = subprocess.run(command).returncode
    seconds = time.time() - start
    if status != 0:
        return report(view, "equivalence", False, f"not proved equal to {os.path.basename(source)}, exit {status} after {seconds:.0f} s")
    return report(view, "equivalence", True, f"proved equal to {os.path.basename(source)} in {seconds:.0f} s")


# Compare each view by its kind
failed = []
start = time.time()
for source, target in pairs:
    view = os.path.basename(target)
    kind = os.path.splitext(target)[1]
    missing = [path for path in (source, target) if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        report(view, "files", False, f"missing or empty: {' '.join(missing)}")
        failed.append(view)
        continue
    try:
        if kind == ".gds":
            passed = compare_gds(source, target, view)
        elif kind in NAME_LINES:
            passed = compare_text(source, target, view)
            if kind == ".v":
                passed = compare_netlist(source, target, view) and passed
        else:
            passed = report(view, "kind", False, "no comparison for this kind of view")
    except Exception as error:
        passed = report(view, "read", False, f"{type(error).__name__}: {error}")
    if not passed:
        failed.append(view)

if failed:
    print(f"rename_check: FAIL, {len(failed)} of {len(pairs)} views: {' '.join(failed)}")
    sys.exit(1)
print(f"rename_check: PASS, {len(pairs)} of {len(pairs)} views renamed from {old_name} to {new_name} "
      f"and otherwise equal, in {time.time() - start:.0f} s")
